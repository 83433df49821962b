#!/usr/bin/env python3
# Static drop in the top's upper grid
"""Solve the static drop of the top's M6 and M7 straps of one supply net.

The sign-off's analysis draws each bank's whole current at one node in the
bank's middle. This check spreads it over the bank's footprint instead, where
the bank's M5 supply pins meet the top's M6 straps, and draws each of the
top's own cells at the M6 node nearest to it. It solves the mesh of straps
and their vias by conjugate gradients, with the feed points of the
sign-off's configuration held at the supply. The drop inside the bank comes
from the bank's own sign-off, and the drop in the top's rows below M6 is not
part of this mesh."""

import argparse
import json
import re
import sys

import numpy

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
parser.add_argument("--lef", required=True, help="the bank's abstract LEF")
parser.add_argument("--sources", required=True, help="TOML with [power] sources")
parser.add_argument("--instances", required=True, help="the top's power per instance (TSV, watts)")
parser.add_argument("--bank-report", required=True, help="the bank's sign-off report.json")
parser.add_argument("--net", required=True, choices=("VDD", "VSS"))
parser.add_argument("--volts", type=float, default=0.7)
parser.add_argument("--limit", type=float, default=1.5, help="percent of the supply")
args = parser.parse_args()

# Sheet resistance in ohms a square and via resistance in ohms a cut, the
# kit's figures
SHEET = {"M6": 0.38, "M7": 0.401}
CUT = {"V5": 11.8, "V6": 8.2}


def fail(message):
    print(f"grid: FAIL {message}")
    sys.exit(1)


text = open(args.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    fail("no units in " + args.def_file)
scale = float(units.group(1))

# Read the net's straps and the V6 arrays between them
section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
if not section:
    fail("no special nets in " + args.def_file)
block = None
for piece in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
    if piece.split()[0] == args.net:
        block = piece
if block is None:
    fail(f"no net {args.net}")
columns, rows, widths = set(), set(), {}
for layer, width, x0, y0, x1, y1 in re.findall(
        r"(M6|M7) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", block):
    widths[layer] = int(width) / scale
    if layer == "M7" and x1 in ("*", x0):
        columns.add(int(x0) / scale)
    if layer == "M6" and y1 in ("*", y0):
        rows.add(int(y0) / scale)
cuts = re.search(r"via6_7_\w+ \+ VIARULE M7_M6 .*? ROWCOL (\d+) (\d+)", text)
if not (columns and rows and cuts and "M6" in widths and "M7" in widths):
    fail(f"no M6 or M7 straps or no M6 to M7 via of {args.net}")
columns, rows = sorted(columns), sorted(rows)
via_ohms = CUT["V6"] / (int(cuts.group(1)) * int(cuts.group(2)))
print(f"grid: {args.net} {len(columns)} M7 straps of {widths['M7']} um, {len(rows)} M6 straps of "
      f"{widths['M6']} um, {via_ohms:.3f} ohm a crossing")

# Number the nodes: M7 then M6 at each crossing
nx, ny = len(columns), len(rows)
count = 2 * nx * ny


def node(layer, i, j):
    return (0 if layer == "M7" else nx * ny) + i * ny + j


first, second, conductance = [], [], []
for i in range(nx):
    for j in range(ny):
        first.append(node("M7", i, j)); second.append(node("M6", i, j)); conductance.append(1 / via_ohms)
        if j + 1 < ny:
            ohms = SHEET["M7"] / widths["M7"] * (rows[j + 1] - rows[j])
            first.append(node("M7", i, j)); second.append(node("M7", i, j + 1)); conductance.append(1 / ohms)
        if i + 1 < nx:
            ohms = SHEET["M6"] / widths["M6"] * (columns[i + 1] - columns[i])
            first.append(node("M6", i, j)); second.append(node("M6", i + 1, j)); conductance.append(1 / ohms)
first, second, conductance = numpy.array(first), numpy.array(second), numpy.array(conductance)

# Hold the feed points at the supply, through the M7 stretch to the nearest M6 crossing
grounding = numpy.zeros(count)
sources = re.search(rf"sources\.{args.net} = \[(.*?)^\]", open(args.sources).read(), re.M | re.S)
if not sources:
    fail(f"no sources of {args.net} in {args.sources}")
points = re.findall(r'\["M7", (-?[\d.]+), (-?[\d.]+)\]', sources.group(1))
column_array, row_array = numpy.array(columns), numpy.array(rows)
for x, y in points:
    i = int(numpy.argmin(abs(column_array - float(x))))
    j = int(numpy.argmin(abs(row_array - float(y))))
    ohms = max(SHEET["M7"] / widths["M7"] * abs(rows[j] - float(y)), 1e-3)
    grounding[node("M7", i, j)] += 1 / ohms
print(f"grid: {len(points)} feed points")

# Draw each bank's current over the M6 nodes of its footprint
lef = open(args.lef).read()
size = re.search(r"MACRO emc_bank.*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S)
bank_mw = json.load(open(args.bank_report)).get("figures", {}).get("power_mw")
if not size or bank_mw is None:
    fail("no bank size in the LEF or no power_mw in the bank's report")
bank_w, bank_h = float(size.group(1)), float(size.group(2))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
places = {name.replace("\\", ""): (int(x) / scale, int(y) / scale)
          for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                               components, re.M)}
load = numpy.zeros(count)
bank_nodes = {}
banks = sorted(name for name in places if re.fullmatch(r"u_bank_\d+", name))
for bank in banks:
    x0, y0 = places[bank]
    inside = [(i, j) for i in range(nx) for j in range(ny)
              if x0 <= columns[i] <= x0 + bank_w and y0 <= rows[j] <= y0 + bank_h]
    if not inside:
        fail(f"no crossing over {bank}")
    amps = bank_mw / 1000 / args.volts
    for i, j in inside:
        load[node("M6", i, j)] += amps / len(inside)
    bank_nodes[bank] = [node("M6", i, j) for i, j in inside]
print(f"grid: {len(banks)} banks of {bank_mw:.2f} mW, each over {len(bank_nodes[banks[0]])} crossings")

# Draw the top's own cells at the nearest M6 node
own_watts = 0.0
for line in open(args.instances).read().splitlines()[1:]:
    name, cell, internal, switching, leakage, total = line.split("\t")
    name = name.replace("\\", "")
    watts = float(total)
    if watts <= 0 or name not in places:
        continue
    x, y = places[name]
    i = int(numpy.argmin(abs(column_array - x)))
    j = int(numpy.argmin(abs(row_array - y)))
    load[node("M6", i, j)] += watts / args.volts
    own_watts += watts
print(f"grid: the top's own cells draw {own_watts * 1000:.2f} mW")


# Solve G v = load for the drop v by conjugate gradients
def multiply(vector):
    flow = conductance * (vector[first] - vector[second])
    result = grounding * vector
    numpy.add.at(result, first, flow)
    numpy.add.at(result, second, -flow)
    return result


drop = numpy.zeros(count)
residual = load - multiply(drop)
direction = residual.copy()
size_now = residual @ residual
for step in range(20000):
    product = multiply(direction)
    alpha = size_now / (direction @ product)
    drop += alpha * direction
    residual -= alpha * product
    size_next = residual @ residual
    if numpy.sqrt(size_next) < 1e-12 * max(1.0, numpy.sqrt(load @ load)):
        break
    direction = residual + size_next / size_now * direction
    size_now = size_next
else:
    fail("the solver did not converge")
print(f"grid: solved in {step + 1} steps")

# Add each bank's V5 drop: its current shared by the crossings of its M5
# pins with the top's M6 straps, one cut each
pins = len(re.findall(r"RECT", re.search(rf"PIN {args.net}\b(.*?)END {args.net}", lef, re.S).group(1)))
straps_over_bank = len({(n - nx * ny) % ny for n in bank_nodes[banks[0]]})
v5_volts = bank_mw / 1000 / args.volts / (pins * straps_over_bank) * CUT["V5"]
worst_bank = max(max(drop[n] for n in nodes) for nodes in bank_nodes.values()) + v5_volts
worst = drop.max()
at = int(drop.argmax())
layer = "M7" if at < nx * ny else "M6"
i, j = divmod(at % (nx * ny), ny)
print(f"grid: worst node on {layer} at ({columns[i]:.1f}, {rows[j]:.1f}) um")
percent = 100 * max(worst, worst_bank) / args.volts
print(f"grid: {args.net} worst {worst * 1000:.2f} mV in the mesh, {worst_bank * 1000:.2f} mV at a bank's M5 pins "
      f"with {v5_volts * 1000:.2f} mV in V5, {percent:.3f}% of {args.volts} V, limit {args.limit}%")
if percent > args.limit:
    print(f"grid: FAIL {args.net} drop {percent:.3f}% over {args.limit}%")
    sys.exit(1)
print(f"grid: PASS {args.net} drop {percent:.3f}%")
