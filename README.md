# Obidos-EMC

Obidos-EMC is a write-back embedding cache with a fused momentum update, for
one HBM3 pseudo-channel of a recommendation training accelerator. It holds
1,024 lines, each a 64-element BF16 weight row with its BF16 momentum row, in
eight bank partitions (`emc_bank`, hardened once and placed eight times) under
a top level (`emc_top`) that steers lookups and gradient rows by row index,
merges responses, arbitrates one 256-bit AXI4 manager and hosts the register
ring. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C. The design is
not signed off. The bank is routed to GDS and has had a whole sign-off run.
The top ends at its first clock tree, because its global route overflows
(see below).

![emc_top after placement](doc/emc_top_placed.png)

The picture shows the top after placement in run 11 (RTL `98860c6`): the
eight banks as abstracts, the top's cells in the bands and channels. The
routed bank is in [doc/emc_bank_routed.png](doc/emc_bank_routed.png).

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
| core clock, bank | 1.0 GHz at SS with OCV | setup +26.3 ps, hold +3.4 ps at sign-off (flow: +12.7 ps, +3.3 ps) | bank run 13, [runs/bank_signoff.rst](runs/bank_signoff.rst) |
| core clock, top | 1.0 GHz at SS with OCV | -14.7 ps at placement (top run 13, on the routed bank's views); -164.3 ps after the first clock tree (top run 12, open) | [runs/top_retiming.rst](runs/top_retiming.rst), [runs/top_clock_tree.rst](runs/top_clock_tree.rst) |
| strip | 6:1 | 6.03:1, 1,549.6 x 257.0 um | run 9 |
| bank utilization | 52% | 54.7% routed (`check-utilization`, within 3 points) | bank run 13 |
| channels and bands | at most 12 um | 12 um channels, 10.8 um bands | run 9 |
| bank routing | to M5 | 0 router violations; sign-off DRC clean on 92 of 456 windows, LVS passes; 8 pins over the slew limit (open) | bank run 13, [runs/bank_signoff.rst](runs/bank_signoff.rst) |
| top routing | to M7 | global route overflow 655,315 (open) | top run 12, [runs/top_routing.rst](runs/top_routing.rst) |
| clock insertion, skew | 595 ps, 100 ps over both levels with derates | bank 231 to 268 ps from its pin (37.0 ps apart) on extracted wires; with the top's first tree about 752 ps and 220 ps in all (open) | bank run 13, top run 12 |
| uncertainty, port budgets, derates | as specified | in the constraints; `signoff run --early` passes both levels | CI |
| SLVT share | at most 28% | 0.93% (routed bank, placed top) | `check-slvt`, [runs/target_checks.rst](runs/target_checks.rst) |
| static IR drop | 3% per rail, 1.5% in the bank | bank 0.935% at 83.6 mW; top not routed | bank sign-off, [runs/bank_signoff.rst](runs/bank_signoff.rst) |
| scan chains | every chain shifts | 4 of 4 in the routed bank, 6 of 6 at the top over the routed banks | [runs/gate_checks.rst](runs/gate_checks.rst) |
| control outputs after reset | never unknown | none unknown at either level | [runs/gate_checks.rst](runs/gate_checks.rst) |
| mutants | 26 of 30, 14 of 20 | top 27 of 30 and 18 of 20, bank 28 of 30 and 16 of 20 | CI run on `0fe72af` |

Figures from the testbench and the mutants come from the CI run on commit
`0fe72af` (10 steps passed in 12.2 minutes). Slack figures that include an
SRAM's timing rest on typical-only views, so they are estimates.

## What is closed and open

Closed: the specification and review table, the two protocol models, the
arithmetic reference model with its cross-check, the full RTL of both levels,
the self-checking testbench with a case for every review finding and the
mutant bars at both levels, constraints of both levels and modes, placement
of both levels within 5% of the period, the bank's clock tree, routing,
extraction, GDS and views with a whole sign-off run, the top's first clock
tree, and the project's own check scripts (scan shift, reset X check, clock
budget, SLVT share, utilization, flat timing), each seen to fail on a bad
input.

Open, each with its figure in `signoff/pending`:

* the top's global route overflows by 655,315: its bands carry about 1,100
  crossing nets each against about 500 tracks, and the top has 2.7 times
  its planned cells, so it needs a change of its RTL and plan before it can
  be routed;
* the top's first clock tree is 150 ps too slow and misses both clock totals;
  setup after it misses by 164 ps;
* the bank's sign-off run leaves 8 pins over the slew limit, and the
  gate-level runs of both levels stop at an RTL property in the first
  cycles, before the reset pipeline has reached it;
* the cell counts are over the plan (see above);
* RTL freeze, coverage in CI, and the B0 revision, which follows A0 sign-off.

## Using the repository

`make ci` is the test command. It runs the sign-off command's checks of
sources, testbench and mutants on both levels, the arithmetic tests and the
bank's unit benches, synthesis, the flow through global placement of the bank,
the equivalence check of that netlist against the RTL, `signoff run --early`
on both levels and the floorplan check. `make model` runs the protocol models
(it needs the `rumur` package). `tests/bench/run.sh` runs the testbench alone.
`make signoff` builds both levels from synthesis to GDS, runs the sign-off
command on each and then the project's own checks; it stops today at the
top's global route.

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), the ASAP7 platform of OpenROAD-flow-scripts,
OpenROAD, KLayout, Verilator and the four tools named in
[tools/README.rst](tools/README.rst), which says which tool runs each step.
Results go to `build/`, which may be a link to a folder elsewhere.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, reference models, protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | layout flow and tool commands |
| `scripts/` | GDS merge, pictures and the project's own target checks |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and open items |
| `doc/` | specification, interface, review, integration notes |
| `runs/` | table of runs and their records |
| `tests/` | own tests, gate-level checks, cases and fixtures |
