#!/usr/bin/env python3
# Top supply feed points
"""Write the top's supply sources for the sign-off's static IR analysis.

The chip grid lands on the top's M7 straps where its own M8 straps of the
same net cross them. Those M8 straps run east-west, VDD and VSS taking turns,
each net at the chip's strap pitch (doc/integration.rst)."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the top with its power grid")
parser.add_argument("--pitch", type=float, default=43.2, help="chip M8 pitch of each net, um")
parser.add_argument("--first", type=float, default=21.6, help="y of the chip's first VDD strap, um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
if not (units and die and section):
    sys.exit("power_sources: no units, die area or special nets in " + args.def_file)
scale = float(units.group(1))
height = (int(die.group(4)) - int(die.group(2))) / scale

# Find each net's vertical M7 straps
straps = {}
for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
    net = block.split()[0]
    for x0, y0, x1, y1 in re.findall(
            r"M7 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", block):
        if x1 in ("*", x0):
            straps.setdefault(net, set()).add(int(x0) / scale)
for net in ("VDD", "VSS"):
    if not straps.get(net):
        sys.exit(f"power_sources: no M7 straps of {net} in {args.def_file}")

# Cross them with the chip's straps
lines = [f"# Supply feed points of the top, written by scripts/power_sources.py from",
         f"# {args.def_file}: each net's M7 straps crossed with the chip's M8 straps",
         f"# of the same net, {args.pitch} um apart, VDD from y = {args.first} um and",
         f"# VSS half a pitch above.",
         "[power]"]
for net, first in (("VDD", args.first), ("VSS", args.first + args.pitch / 2)):
    rows = []
    y = first
    while y < height:
        rows.append(y)
        y += args.pitch
    points = [f'["M7", {x:.3f}, {y:.3f}]' for y in rows for x in sorted(straps[net])]
    lines.append(f"sources.{net} = [")
    lines.extend(f"  {point}," for point in points)
    lines.append("]")
    print(f"power_sources: {net} {len(straps[net])} straps x {len(rows)} rows = {len(points)} feed points")
open(args.out, "w").write("\n".join(lines) + "\n")
