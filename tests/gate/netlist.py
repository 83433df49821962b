#!/usr/bin/env python3
# Netlist scan chains and test copies

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
DIRECTIONS = ("input", "output", "inout")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.assigns = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(size), "0")[-int(size):]
    return ["1'b" + bit for bit in bits]


def parse(path, headers_only=False):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise SystemExit(f"netlist: {path}: expected '{value}' near '{' '.join(tokens[position:position + 8])}'")
        position += 1

    def skip_statement():
        nonlocal position
        while tokens[position] != ";":
            position += 1
        position += 1

    def range_of():
        nonlocal position
        if tokens[position] != "[":
            return None
        msb = int(tokens[position + 1])
        lsb = int(tokens[position + 3])
        position += 5
        return msb, lsb

    def bits_of(module, name, selection):
        if selection is not None:
            return [f"{name}[{index}]" for index in selection]
        declared = module.width.get(name)
        if declared is None:
            return [name]
        msb, lsb = declared
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits.extend(expression(module))
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        position += 1
        if tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return bits_of(module, token, range(first, last + step, step))
            position += 3
            return bits_of(module, token, [first])
        return bits_of(module, token, None)

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1].lstrip("\\"))
        position += 2
        if tokens[position] == "(":
            position += 1
            direction = None
            declared = None
            while tokens[position] != ")":
                token = tokens[position]
                if token in DIRECTIONS:
                    direction = token
                    declared = None
                elif token == "[":
                    declared = range_of()
                    continue
                elif token not in (",", "wire", "reg", "logic"):
                    module.ports.append(token)
                    if direction:
                        module.direction[token] = direction
                    if declared:
                        module.width[token] = declared
                position += 1
            position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if headers_only and keyword not in DIRECTIONS:
                position += 1
                continue
            if keyword in DIRECTIONS or keyword in ("wire", "reg", "tri", "supply0", "supply1"):
                position += 1
                if tokens[position] in ("wire", "reg", "logic"):
                    position += 1
                declared = range_of()
                while True:
                    name = tokens[position]
                    if keyword in DIRECTIONS:
                        module.direction[name] = keyword
                    if declared is not None:
                        module.width[name] = declared
                    position += 1
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                skip_statement()
            elif keyword == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                module.assigns.extend(zip(left, right))
            elif keyword in ("specify", "primitive", "table"):
                while tokens[position] not in ("endspecify", "endprimitive", "endtable"):
                    position += 1
                position += 1
            elif re.match(r"[A-Za-z_\\]", keyword) and tokens[position + 1] not in ("(", "="):
                cell = keyword
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += tokens[position] == "("
                        depth -= tokens[position] == ")"
                        position += 1
                        if depth == 0:
                            break
                instance = Instance(cell, tokens[position].lstrip("\\"))
                position += 1
                expect("(")
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 2
                        expect("(")
                        instance.pins[pin] = [] if tokens[position] == ")" else expression(module)
                        expect(")")
                    else:
                        instance.pins[len(instance.pins)] = expression(module)
                position += 1
                expect(";")
                module.instances[instance.name] = instance
            else:
                skip_statement()
        position += 1
        modules[module.name] = module
    return modules


def port_bits(module, port):
    declared = module.width.get(port)
    if declared is None:
        return [port]
    msb, lsb = declared
    step = -1 if msb >= lsb else 1
    return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


class Design:
    # Flat view of one module: drivers and loads of every bit net, with
    # assign aliases merged. Cell pin directions come from the models.
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.alias = {}
        for left, right in module.assigns:
            self.alias[self.find(left)] = self.find(right)
        self.drivers = {}
        self.loads = {}
        for instance in module.instances.values():
            cell = library.get(instance.cell)
            for pin, bits in instance.pins.items():
                if cell is None or isinstance(pin, int):
                    continue
                pin_bits = port_bits(cell, pin)
                output = cell.direction.get(pin) == "output"
                for pin_bit, net in zip(pin_bits, bits):
                    net = self.find(net)
                    target = self.drivers if output else self.loads
                    target.setdefault(net, []).append((instance, pin_bit))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def pin_net(self, instance, pin_bit):
        cell = self.library[instance.cell]
        name = pin_bit.split("[")[0]
        bits = instance.pins.get(name)
        if not bits:
            return None
        return self.find(bits[port_bits(cell, name).index(pin_bit)])

    def port_net(self, port_bit):
        return self.find(port_bit)


def cell_kind(cell):
    base = cell.split("_ASAP7")[0]
    if re.match(r"SDF[HL]x", base):
        return "scan"
    if re.match(r"(BUFx|HB\d)", base):
        return "buffer"
    if re.match(r"(INVx|CKINVDCx)", base):
        return "inverter"
    if re.match(r"ICGx", base):
        return "gate"
    return None


class ChainFault(Exception):
    pass


class Tracer:
    def __init__(self, designs):
        self.designs = designs
        self.bank_chains = {}
        self.clock_cache = {}

    # Return the hierarchical part reached from a net: a scan input, a
    # partition's scan_in pin or the chain's scan_out port, with the
    # buffers and inverters on the way.
    def next_stops(self, design, net, scan_out, depth=0):
        stops = []
        if net == design.port_net(scan_out):
            stops.append(("end", None, None, 0))
        for instance, pin_bit in design.loads.get(net, []):
            kind = cell_kind(instance.cell)
            if instance.cell in self.designs and pin_bit.startswith("scan_in["):
                stops.append(("part", instance, pin_bit, 0))
            elif kind == "scan" and pin_bit == "SI":
                stops.append(("flop", instance, pin_bit, 1))
            elif kind in ("buffer", "inverter") and pin_bit == "A" and depth < 64:
                out = design.pin_net(instance, "Y")
                for stop in self.next_stops(design, out, scan_out, depth + 1):
                    stops.append(stop[:3] + (stop[3] + (kind == "inverter"),))
        return stops

    def clock_of(self, design, net, depth=0):
        key = (design.module.name, net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        result = None
        if design.module.direction.get(net.split("[")[0]) == "input":
            result = net
        elif depth < 64:
            for instance, pin_bit in design.drivers.get(net, []):
                kind = cell_kind(instance.cell)
                source = {"buffer": "A", "inverter": "A", "gate": "CLK"}.get(kind)
                if source and pin_bit in ("Y", "GCLK"):
                    result = self.clock_of(design, design.pin_net(instance, source), depth + 1)
        self.clock_cache[key] = result
        return result

    # Follow one chain from scan_in[index] to scan_out[index]. Returns the
    # flop names in shift order, the inversion count and the clock ports.
    def trace(self, name, index):
        design = self.designs[name]
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        if design.module.direction.get("scan_in") != "input" or scan_in not in port_bits(design.module, "scan_in"):
            raise ChainFault(f"no port {scan_in}")
        if scan_out not in port_bits(design.module, "scan_out"):
            raise ChainFault(f"no port {scan_out}")
        flops = []
        inversions = 0
        clocks = set()
        seen = set()
        net = design.port_net(scan_in)
        while True:
            stops = self.next_stops(design, net, scan_out)
            if not stops:
                after = flops[-1] if flops else scan_in
                raise ChainFault(f"broken after {len(flops)} flops, at {after} (net {net} reaches no scan input)")
            if len(stops) > 1:
                names = ", ".join(stop[1].name if stop[1] else scan_out for stop in stops)
                raise ChainFault(f"branches after {len(flops)} flops, net {net} reaches {names}")
            kind, instance, pin_bit, inverted = stops[0]
            inversions += inverted
            if kind == "end":
                return flops, inversions, clocks
            if instance.name in seen:
                raise ChainFault(f"loops back to {instance.name}")
            seen.add(instance.name)
            if kind == "flop":
                flops.append(instance.name)
                clock = self.clock_of(design, design.pin_net(instance, "CLK"))
                if clock is None:
                    raise ChainFault(f"flop {instance.name} has no clock port")
                clocks.add(clock)
                net = design.pin_net(instance, "QN")
                if net is None:
                    raise ChainFault(f"flop {instance.name} drives nothing")
                continue
            inner_index = int(pin_bit[len("scan_in["):-1])
            part = instance.cell
            key = (part, inner_index)
            if key not in self.bank_chains:
                self.bank_chains[key] = self.trace(part, inner_index)
            inner_flops, inner_inversions, inner_clocks = self.bank_chains[key]
            flops.extend(f"{instance.name}/{flop}" for flop in inner_flops)
            inversions += inner_inversions
            for clock in inner_clocks:
                outer = design.pin_net(instance, clock)
                source = self.clock_of(design, outer) if outer else None
                if source is None:
                    raise ChainFault(f"{instance.name} pin {clock} has no clock port")
                clocks.add(source)
            net = design.pin_net(instance, f"scan_out[{inner_index}]")
            if net is None:
                raise ChainFault(f"{instance.name} scan_out[{inner_index}] is not connected")


def load_library(model_files, netlists):
    library = {}
    for path in model_files:
        library.update(parse(path, headers_only=True))
    designs = {}
    for path in netlists:
        modules = parse(path)
        library.update(modules)
        designs.update(modules)
    return library, designs


def declare(module, name):
    declared = module.width.get(name)
    return f"logic [{declared[0]}:{declared[1]}] {name};" if declared else f"logic {name};"


# Port declarations, the instance and a task that sets every input to 0
def write_ports(module, path):
    lines = [f"// {module.name} ports", ""]
    lines += [declare(module, port) for port in module.ports]
    lines += ["", f"{module.name} dut ("]
    lines += [f"  .{port}({port})," for port in module.ports]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", "", "task automatic idle_inputs();"]
    lines += [f"  {port} = '0;" for port in module.ports if module.direction[port] == "input"]
    lines += ["endtask", ""]
    if "ring_clk" in module.ports:
        lines.insert(1, "`define GATE_RING_CLOCK")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def command_chains(args):
    library, designs = load_library(args.models, args.netlist)
    top = designs[args.top]
    unknown = sorted({instance.cell for module in designs.values() for instance in module.instances.values()
                      if instance.cell not in library})
    if unknown:
        print(f"chains: FAIL {len(unknown)} cells have no model, first {unknown[0]}")
        return 1
    tracer = Tracer({name: Design(module, library) for name, module in designs.items()})
    chain_count = len(port_bits(top, "scan_in")) if "scan_in" in top.ports else 0
    print(f"chains: {args.top} has {chain_count} scan inputs")
    if chain_count == 0 or chain_count != args.expect:
        print(f"chains: FAIL {chain_count} scan inputs where the package gives {args.expect}")
        return 1
    results = []
    failed = 0
    listing = []
    for index in range(chain_count):
        try:
            flops, inversions, clocks = tracer.trace(args.top, index)
        except ChainFault as fault:
            print(f"chains: chain {index} FAIL {fault}")
            failed += 1
            continue
        if len(clocks) != 1 or not flops:
            print(f"chains: chain {index} FAIL {len(flops)} flops on clocks {sorted(clocks) or 'none'}")
            failed += 1
            continue
        clock = clocks.pop()
        print(f"chains: chain {index} {len(flops)} flops, {inversions} inversions, clock {clock}")
        results.append((index, len(flops), inversions, clock))
        listing += [f"{index} {position} {flop}" for position, flop in enumerate(flops)]
    if failed:
        print(f"chains: FAIL {failed} of {chain_count} chains not traced")
        return 1

    # every scan flop of the level and of its partitions must be on a chain
    total = 0
    for instance in top.instances.values():
        if cell_kind(instance.cell) == "scan":
            total += 1
        elif instance.cell in designs:
            total += sum(cell_kind(inner.cell) == "scan" for inner in designs[instance.cell].instances.values())
    chained = len(listing)
    print(f"chains: {chained} of {total} scan flops on a chain")
    if chained != total:
        print(f"chains: FAIL {total - chained} scan flops are on no chain")
        return 1

    write_ports(top, args.ports)
    with open(args.listing, "w") as handle:
        handle.write("\n".join(listing) + "\n")
    lengths = ", ".join(str(length) for _, length, _, _ in results)
    inverts = ", ".join(str(inversions % 2) for _, _, inversions, _ in results)
    rings = ", ".join("1" if clock == "ring_clk" else "0" for _, _, _, clock in results)
    with open(args.chains, "w") as handle:
        handle.write(f"// Scan chains of {args.top}\n\n")
        handle.write(f"localparam int CHAINS = {chain_count};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")
        handle.write(f"localparam bit ON_RING_CLOCK [CHAINS] = '{{{rings}}};\n")
    return 0


def command_ports(args):
    modules = parse(args.netlist[0])
    write_ports(modules[args.top], args.ports)
    return 0


def netlist_text(path):
    with open(path) as handle:
        return handle.read()


def replace_pin(text, instance, pin, net):
    pattern = re.compile(r"(\s" + re.escape(escape(instance).rstrip()) + r"\s+\((?:[^;])*?\." + pin + r")\(([^()]*)\)", re.S)
    match = pattern.search(text)
    if match is None:
        raise SystemExit(f"netlist: no pin {pin} on {instance}")
    return text[:match.start(2)] + net + text[match.end(2):], match.group(2)


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


# Disconnect the scan input of one flop in the middle of a chain
def command_break_scan(args):
    flops = [line.split(" ", 2) for line in open(args.listing).read().splitlines()]
    chain = [flop for index, _, flop in flops if int(index) == args.chain and "/" not in flop]
    if not chain:
        raise SystemExit(f"netlist: chain {args.chain} has no flop of its own")
    victim = chain[len(chain) // 2]
    text, old = replace_pin(netlist_text(args.netlist[0]), victim, args.pin, args.net)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"netlist: {victim} pin {args.pin} moved from {old.strip()} to {args.net or 'nothing'}")
    return 0


# Cut the data input of a flop in the fan-in of an output, so that it no
# longer takes its reset value
def command_break_reset(args):
    library, designs = load_library(args.models, args.netlist[:1])
    design = Design(designs[args.top], library)
    flops = []
    seen = set()
    nets = [design.port_net(args.port)]
    while nets:
        net = nets.pop()
        for instance, pin_bit in design.drivers.get(net, []):
            if instance.name in seen:
                continue
            seen.add(instance.name)
            kind = cell_kind(instance.cell)
            if kind == "scan":
                flops.append(instance.name)
            elif kind != "gate" and instance.cell not in designs and len(seen) < 10000:
                cell = library.get(instance.cell)
                for pin in instance.pins:
                    if cell is not None and cell.direction.get(pin) == "input":
                        nets.append(design.pin_net(instance, pin))
    chosen = [flop for flop in flops if args.flop is None or args.flop in flop]
    if len(chosen) != 1:
        raise SystemExit(f"netlist: {len(chosen)} of the {len(flops)} flops behind {args.port} match '{args.flop}'")
    text, old = replace_pin(netlist_text(args.netlist[0]), chosen[0], "D", "")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"netlist: {chosen[0]}, one of {len(flops)} flops behind {args.port}, lost its D input ({old.strip()})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["chains", "ports", "break-scan", "break-reset"])
    parser.add_argument("--top")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--chains")
    parser.add_argument("--ports")
    parser.add_argument("--listing")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--expect", type=int)
    parser.add_argument("--pin", default="SI")
    parser.add_argument("--net", default="")
    parser.add_argument("--port")
    parser.add_argument("--flop")
    parser.add_argument("--output")
    args = parser.parse_args()
    commands = {"chains": command_chains, "ports": command_ports,
                "break-scan": command_break_scan, "break-reset": command_break_reset}
    return commands[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
