# Obidos-EMC

Obidos-EMC is a write-back embedding cache with a fused momentum update, for
one HBM3 pseudo-channel of a recommendation training accelerator. It holds
1,024 lines, each a 64-element BF16 weight row with its BF16 momentum row, in
eight bank partitions (`emc_bank`, hardened once and placed eight times) under
a top level (`emc_top`) that steers lookups and gradient rows by row index,
merges responses, arbitrates one 256-bit AXI4 manager and hosts the register
ring. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C. The design is
not signed off: the layout ends at placement (the bank also at its clock
tree), and the open items are listed below.

![emc_top after placement](doc/emc_top_placed.png)

The picture shows the top after placement in run 9 (RTL `2a3a20b`): the eight
banks as abstracts, the top's cells in the bands and channels.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| hit latency, first beat | at most 13 cycles | 13 | testbench `test=latency` |
| lookup rows, sustained | one every 4 cycles | 4.00 | testbench `test=workload` |
| gradient rows, sustained | one every 4 cycles | 4.00 | testbench `test=workload` |
| SRAMs | 88 | 88 (11 a bank) | netlists |
| cells, bank | about 27,000 | 43,528 (13,533 flops), `LANES` = 2 | synthesis, RTL `657f8d5`, [runs/size.rst](runs/size.rst) |
| cells, top | about 15,000 | 39,901 | synthesis, RTL `98860c6` |
| cells, all | about 231,000 | 388,125 | synthesis, RTL `657f8d5` and `98860c6` |
| core clock, bank | 1.0 GHz at SS with OCV | WNS +44.5 ps at placement, +5.0 ps after the clock tree | run 9, RTL `2a3a20b` |
| core clock, top | 1.0 GHz at SS with OCV | WNS -261.4 ps at placement (open) | run 10, RTL `98860c6`, [runs/top_retiming.rst](runs/top_retiming.rst) |
| strip | 6:1 | 6.03:1, 1,549.6 x 257.0 um | run 9 |
| bank utilization | 52% | 52.2% | run 9 |
| channels and bands | at most 12 um | 12 um channels, 10.8 um bands | run 9 |
| bank routing | to M5 | trial global route overflow 2,422; a trial detailed route outside the flow had 0 violations | run 9, [runs/bank_routing.rst](runs/bank_routing.rst) |
| clock insertion, skew | 595 ps, 100 ps | bank tree 293 to 311 ps against its 280 ps share (open); top tree not built | run 9 |
| uncertainty, port budgets, derates | as specified | in the constraints; `signoff run --early` passes both levels | CI |
| SLVT share | at most 28% | not measured yet | |
| static IR drop | 3% per rail | not run yet | |
| mutants | 26 of 30, 14 of 20 | top 27 of 30 and 18 of 20, bank 28 of 30 and 16 of 20 | CI run on `970f79d` |

Figures from the testbench and the mutants come from the CI run on commit
`970f79d` (10 steps passed in 12.6 minutes). Slack figures rest on estimated wires and on typical-only SRAM views,
so they are estimates.

## What is closed and open

Closed: the specification and review table, the two protocol models, the
arithmetic reference model with its cross-check, the full RTL of both levels,
the self-checking testbench with a case for every review finding and the
mutant bars at both levels, constraints of both levels and modes, and the
layout flow through placement of both levels on a 6:1 strip.

Open, each with its figure in `signoff/pending`:

* the top misses 1.0 GHz at placement by about 260 ps, in its response merge,
  input stage and request relays;
* the bank's clock tree is over its insertion share; the top has no tree yet;
* routing, extraction, GDS, DRC, LVS, power, IR drop and every check that
  needs a routed layout;
* the cell counts are over the plan (see above);
* the B0 revision, which follows A0 sign-off.

## Using the repository

`make ci` is the test command. It runs the sign-off command's checks of
sources, testbench and mutants on both levels, the arithmetic tests and the
bank's unit benches, synthesis, the flow through global placement of the bank,
the equivalence check of that netlist against the RTL, `signoff run --early`
on both levels and the floorplan check. `make model` runs the protocol models
(it needs the `rumur` package). `tests/bench/run.sh` runs the testbench alone.

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), the ASAP7 platform of OpenROAD-flow-scripts,
OpenROAD, Verilator and the four tools named in [tools/README.rst](tools/README.rst),
which says which tool runs each step. Results go to `build/`, which may be a
link to a folder elsewhere.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, reference models, protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | layout flow and tool commands |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and open items |
| `doc/` | specification, interface, review, integration notes |
| `runs/` | table of runs and their records |
| `tests/` | own tests, cases and fixtures |
