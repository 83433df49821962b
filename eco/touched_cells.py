#!/usr/bin/env python3
"""Cells touched by the B0 ECO"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Pins of the kit's cells that carry a clock through: a buffer or inverter
# from A to Y, a clock gate from CLK to GCLK
CLOCK_THROUGH = [
    (re.compile(r"^(BUF|INV|HB)"), "A", "Y"),
    (re.compile(r"^ICG"), "CLK", "GCLK"),
]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare the cells of two routed DEFs of the top.")
    parser.add_argument("--before", required=True, help="DEF of the start layout")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    parser.add_argument("--clock", action="append", default=[], help="clock port, repeated")
    parser.add_argument("--limit", type=float, default=10.0, help="share of the start's cells that may be touched, in percent")
    parser.add_argument("--report", help="file for the lists of touched cells")
    return parser.parse_args()


def read_def(path):
    """Return {cell: (master, x, y, orientation)} and {net: [(cell or PIN, pin)]}."""
    cells, nets = {}, {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            text = line.strip()
            if section == "components" and text.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match:
                    sys.exit(f"touched: FAIL unread component line in {path}: {text[:100]}")
                cells[match[1]] = (match[2], int(match[3]), int(match[4]), match[5])
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                    nets[net] = []
                    text = text[2 + len(net):]
                elif not text.startswith("("):
                    net = None
                    continue
                if net is not None:
                    head = text.split(" + ")[0]
                    nets[net] += re.findall(r"\( (\S+) (\S+) \)", head)
                    if " + " in text or text.endswith(";"):
                        net = None
    if not cells or not nets:
        sys.exit(f"touched: FAIL {path} has no components or no nets")
    return cells, nets


def clock_tree(cells, nets, ports):
    """Return the cells that carry a clock from the ports: buffers, inverters and clock gates."""
    loads = {}
    for net, pins in nets.items():
        for cell, pin in pins:
            loads.setdefault((cell, pin), net)
    by_net = nets
    start = [net for net, pins in nets.items() if any(cell == "PIN" and pin in ports for cell, pin in pins)]
    if len(start) != len(ports):
        sys.exit(f"touched: FAIL found {len(start)} nets for the clock ports {', '.join(ports)}")
    tree = set()
    queue = list(start)
    while queue:
        net = queue.pop()
        for cell, pin in by_net[net]:
            if cell == "PIN" or cell in tree or cell not in cells:
                continue
            master = cells[cell][0]
            for pattern, entry, exit_pin in CLOCK_THROUGH:
                if pattern.match(master) and pin == entry:
                    tree.add(cell)
                    if (cell, exit_pin) in loads:
                        queue.append(loads[(cell, exit_pin)])
    return tree


def main():
    args = parse_arguments()
    clocks = args.clock or ["core_clk", "ring_clk"]
    print(f"touched: reading {args.before}")
    before_all, before_nets = read_def(args.before)
    print(f"touched: reading {args.after}")
    after_all, after_nets = read_def(args.after)
    before = {name: cell for name, cell in before_all.items() if not PHYSICAL.match(cell[0])}
    after = {name: cell for name, cell in after_all.items() if not PHYSICAL.match(cell[0])}

    # Compare the cells
    added = sorted(after.keys() - before.keys())
    removed = sorted(before.keys() - after.keys())
    common = before.keys() & after.keys()
    resized = sorted(name for name in common if before[name][0] != after[name][0])
    moved = sorted(name for name in common if before[name][1:] != after[name][1:])
    touched = set(added) | set(removed) | set(resized) | set(moved)
    share = 100.0 * len(touched) / len(before)
    print(f"touched: {len(before)} cells in the start, taps and fill left out")
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"touched: {kind:8s} {len(names):7d}  {100.0 * len(names) / len(before):6.2f}%")
    print(f"touched: in all    {len(touched):7d}  {share:6.2f}% of at most {args.limit:g}%")

    # Check the clock trees, flops and macros
    faults = []
    if share > args.limit:
        faults.append(f"{share:.2f}% of the cells touched, over {args.limit:g}%")
    before_tree = clock_tree(before, before_nets, clocks)
    after_tree = clock_tree(after, after_nets, clocks)
    print(f"touched: clock trees of {', '.join(clocks)}: {len(before_tree)} cells in the start, {len(after_tree)} after")
    for name in sorted(before_tree | after_tree):
        if name not in before_tree or name not in after_tree:
            faults.append(f"clock tree cell {name} {'added' if name in after_tree else 'removed'}")
        elif before[name] != after[name]:
            faults.append(f"clock tree cell {name} was {' '.join(map(str, before[name]))}, is {' '.join(map(str, after[name]))}")
    new_flops = [name for name in added if FLOP.match(after[name][0])]
    if new_flops:
        faults.append(f"{len(new_flops)} flops added, first {new_flops[0]}")
    macros = sorted(name for name in before.keys() | after.keys() if not KIT_CELL.search((before.get(name) or after[name])[0]))
    for name in macros:
        if before.get(name) != after.get(name):
            faults.append(f"macro {name} was {before.get(name)}, is {after.get(name)}")
    print(f"touched: {len(macros)} macros compared, {len(new_flops)} flops added")

    # Write the lists
    if args.report:
        with open(args.report, "w") as handle:
            for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
                for name in names:
                    old = " ".join(map(str, before[name])) if name in before else "-"
                    new = " ".join(map(str, after[name])) if name in after else "-"
                    handle.write(f"{kind}\t{name}\t{old}\t{new}\n")
        print(f"touched: lists in {args.report}")

    for fault in faults[:20]:
        print(f"touched: {fault}")
    if faults:
        print(f"touched: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("touched: pass")


if __name__ == "__main__":
    main()
