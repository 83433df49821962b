# Obidos-EMC

Obidos-EMC is a write-back embedding cache with a fused momentum update, for
one HBM3 pseudo-channel of a recommendation training accelerator. It holds
1,024 lines, each a 64-element BF16 weight row with its BF16 momentum row, in
eight bank partitions (`emc_bank`, hardened once and placed eight times) under
a top level (`emc_top`) that steers lookups and gradient rows by row index,
merges responses, arbitrates one 256-bit AXI4 manager and hosts the register
ring. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C.

The design is not signed off. The bank partition is: a whole run of the
sign-off command gave SIGNOFF PASS on the layout that the flow builds (bank
run B19, on its GDS as the flow writes it at commit `90a1a53`). The top is
routed with no router violations and passes setup, hold, the electrical
limits and LVS at sign-off (top run R32, flow commit `90a1a53`, RTL
`bef4637`), and B0, an ECO on R32, passes setup, hold, the electrical
limits, equivalence, the frozen checks and LVS at sign-off. The clock totals over
both levels, the top's IR drop and DRC, and the items listed below stay
open.

![emc_top after routing](doc/emc_top_routed.png)

The picture shows the routed top of run R32: the eight banks side by side
across the strip, the stations, relays and response merges in the north band,
and the AXI port and its two merges in the south band. The colours over the
bands give the placement density. The routed bank of run B19 is in
[doc/emc_bank_routed.png](doc/emc_bank_routed.png), and both levels after
placement in [doc/emc_bank_placed.png](doc/emc_bank_placed.png) and
[doc/emc_top_placed.png](doc/emc_top_placed.png).

## Targets and results

Figures of A0 come from bank run B19 and top run R32 (flow commit
`90a1a53`), and those of B0 from the ECO on R32 (the same commit), unless a
row names another run.

| target | specification | A0 | B0 | from |
|---|---|---|---|---|
| hit latency, first beat | at most 13 cycles | 13 | the same RTL | testbench `test=latency` |
| lookup rows, sustained | one every 4 cycles | 4.00; 4.00 with the banks taken in turn, with and without gradient rows and paced at one every 4 cycles | the same RTL | testbench `test=workload`, `test=throughput` |
| gradient rows, sustained | one every 4 cycles | 4.00 | the same RTL | testbench `test=workload` |
| SRAMs | 88 | 88 (11 a bank) | 88 | netlists |
| cells, bank | 43,528 at synthesis (27,000 before it) | 43,517 at sign-off; 60,444 placed | not touched | synthesis, [runs/size.rst](runs/size.rst), bank B19 sign-off |
| cells, top | 44,838 at synthesis, at most 45,000 | 94,174 routed, of which 12,507 are hold buffers | 20 added, 293 resized, 72 moved against A0 | synthesis, top run R32 |
| core clock, bank | 1.0 GHz at SS with OCV | sign-off setup +29.7 ps, hold +8.2 ps (flow +2.6 ps, +9.0 ps) | not touched | [runs/top_signoff.rst](runs/top_signoff.rst) |
| core clock, top | 1.0 GHz at SS with OCV | sign-off setup +18.4 ps, hold +10.2 ps, both modes; worst slew 0.225 ns; flow +19.8 ps, +10.2 ps | sign-off setup +3.9 ps, hold +9.9 ps, both modes; worst slew 0.225 ns; flow +6.0 ps, +9.9 ps | [runs/top_signoff.rst](runs/top_signoff.rst), [runs/top_b0.rst](runs/top_b0.rst) |
| flat timing over both levels | no miss | setup +4.3 ps, hold +5.8 ps, both modes | not run | `flat-timing` on the sign-off's netlist and parasitics |
| strip, outline | 6:1; bank at most 44,600 um², top at most 491,400 um² | 6.00:1, 1,680.9 x 280.0 um; 42,390.7 and 470,652 um² | unchanged | [runs/outline.rst](runs/outline.rst) |
| bank utilization | 52% | 55.1% routed, 0.1 point over the check's 3 (open) | unchanged | `check-utilization` |
| channels | at most 12 um | 12 um between banks; bands of 34.56 and 30.24 um ([doc/design_review.rst](doc/design_review.rst)) | unchanged | flow |
| bank routing | to M5 | 0 router violations; sign-off DRC clean on its windows, LVS passes | not touched | bank B19 sign-off on commit `90a1a53` |
| top routing | to M7 | 0 router violations, from 4,874 of global route overflow; the sign-off's routing, LVS, grid, macros and power checks pass | 0 router violations; the sign-off's LVS, grid, macros, power and routing checks pass | top run R32 |
| clock insertion, skew | 595 ps, 100 ps over both levels with derates | 679.5 ps and 175.3 ps on the sign-off's parasitics (open; R29 717.1 ps and 222.1 ps) | clock trees unchanged | `check-clock`, [runs/top_spine.rst](runs/top_spine.rst) |
| uncertainty, port budgets, derates | as specified | in the constraints; `signoff run --early` passes both levels | B0's own SDC | CI |
| SLVT share | at most 28% | 1.22% of 577,718 cells | | `check-slvt` |
| power | | sign-off power passes, 701.3 mW with the banks at 8 x 84.19 mW (estimate) | sign-off power passes, 701.5 mW (estimate) | sign-off power at TT |
| static IR drop | 3% per rail, 1.5% in each level | bank 0.94%; top 2.33% on VDD and 1.78% on VSS by the project's mesh check, 1.89% and 1.66% at the banks' pins, 2.83% and 2.58% in all at the banks' cells; the sign-off command's IR check was not run on R32 and read 6.84% and 6.19% on R24, drawing each bank at one node (open, [runs/top_power.rst](runs/top_power.rst)) | not run | sign-off, `scripts/top_grid_drop.py` |
| scan chains | every chain shifts | 4 of 4 in the bank, 6 of 6 in the top over the routed banks | | [runs/gate_checks.rst](runs/gate_checks.rst) |
| control outputs after reset | never unknown | none unknown at either level | | [runs/gate_checks.rst](runs/gate_checks.rst) |
| B0 cells touched | at most 10% a level | | 0.33% (20 added, 293 resized, 72 moved), clock trees of 1,909 cells unchanged, no flop added | `eco/touched_cells.py` |
| mutants, coverage | 26 of 30, 14 of 20; coverage as the sign-off command's bars | both levels pass their bars; coverage passes at both levels | the same RTL; passes | sign-off runs of bank B19, top R32 and B0 |

Figures from the testbench, the mutants and coverage come from the sign-off
runs of bank B19, top R32 and B0 on R32. A CI trial from a clean clone of
commit `9bae723` passed 10 of 10 steps in 760 s. The hit latency is the worst over the eight banks.
Slack, power and IR figures that include an SRAM rest on typical-only views
or the specification's macro power, so they are estimates. The flow's
extraction of the top is OpenROAD's, as the sign-off's.

## What is closed and open

The RTL is frozen at commit `bef4637`, the last to change it, and CI runs
coverage from commit `1c7ef78` on. Top run R32 lays A0 out again: the
router keeps the clock spine and the tree's trunks on M6 and M7, the spine
at twice the spacing, and the top's registers are matched 20 ps after the
banks'. No ECO or metal change of an earlier layout is needed for it.

Closed: the specification and review tables, the two protocol models, the
arithmetic reference model with its cross-check, the full RTL of both levels,
the self-checking testbench with a case for every review finding and the
mutant bars at both levels, constraints of both levels and modes, the bank
through routing, GDS and views with SIGNOFF PASS (B19), the top through
placement, clock tree, routing with no router violations, repair on the same
extraction as the sign-off's, GDS, and the scan shift and reset X check of
its final netlist, the B0 ECO as a make stage on the routed A0 top with its
cells-touched check and sign-off configuration, and the project's own check
scripts (scan shift, reset X check, clock budget, SLVT share, utilization,
flat timing, the top's grid drop), each seen to fail on a bad input. Flat
timing over both levels passes on R32. On top
run R32 the sign-off command passed slack, electrical, clocks, sdc,
constrained, exceptions, parasitics, corners, placement, power,
grid, macros, routing, LVS, equivalence, the RTL match, structure, crossings, gate simulation,
the testbench, coverage, mutants, levels and goals; on B0 it passed slack,
electrical, equivalence, frozen, clocks, sdc, constrained, exceptions,
parasitics, corners, placement, power, grid, macros, routing, LVS, the RTL match,
structure, crossings, gate simulation, the testbench, coverage, mutants,
levels and goals
([runs/top_signoff.rst](runs/top_signoff.rst), [runs/top_b0.rst](runs/top_b0.rst)).

Open, each with its figure in `signoff/pending`:

* both clock totals over the two levels: 679.5 ps of insertion against
  595 ps and 175.3 ps of skew against 100 ps (`check-clock` on the
  sign-off's parasitics, bank run B19 and top run R32). The spine reaches
  the bank pins at 349 to 359 ps nominal, both halves alike, and the top's
  own registers spread over 116 ps, which sets the skew
  ([runs/top_spine.rst](runs/top_spine.rst)). One tree over both levels was designed
  and built (runs K1 to K14): it came to 827.8 ps and 217.6 ps, because its
  matching ran on the tree builder's own timing, about 100 ps early, and the
  spine alone takes about 360 ps at SS. This is the first of three attempts
  at the structure as a whole
  ([runs/clock_both_levels.rst](runs/clock_both_levels.rst));
* the top's IR drop, over its 1.5% share (2.33% on VDD by the project's mesh check on R32; the command's IR check, about 36 GB, was not run there and read 6.84% on R24), where the sign-off
  command draws each bank's current at one node in its middle and the
  project's mesh check spreads it over the bank's M5 pins
  ([runs/top_power.rst](runs/top_power.rst));
* the top's DRC: it was not run on R32; on R29 it was stopped after 485 of its 947 windows to free memory for LVS, and at about 6.6 windows a minute a run of its own needs about three hours, so the router's count of 0 violations stands in until then;
* B0's IR and DRC: they were not run on B0 of R32, whose LVS, grid,
  macros, power and routing checks pass;
* the bank's utilization, 55.1% against 52% within 3 points;
* A0's slack on the response and AXI port paths stays under the 100 ps that
  B0 takes away, but for the AXI outputs (19.8 ps on `rsp_ready`, 44.7 ps on
  the response outputs, 49.3 ps on the AXI inputs in the flow), so B0 closes
  by its own repair, by 6.0 ps in the flow and 3.9 ps at sign-off;
* the cell counts over the first plan, now the specification's planned
  size (see above); hand-off views of both revisions and release 1.0.

## Using the repository

`make ci` is the test command. It runs the sign-off command's checks of
sources, testbench, mutants and coverage on both levels, the arithmetic tests and the
bank's unit benches, synthesis, the flow through global placement of the bank,
the equivalence check of that netlist against the RTL, `signoff run --early`
on both levels and the floorplan check. `make model` runs the protocol models
(it needs the `rumur` package). `tests/bench/run.sh` runs the testbench alone.
`make signoff` builds both levels from synthesis to GDS, runs the bank's
sign-off beside the top's flow, then the top's sign-off at 12 jobs, builds B0
on the routed top and signs it off, and then runs the project's own checks.
The top's sign-off run is long: its DRC alone cut the die into 947 windows
and checked about five a minute at 6 jobs, so its wall time from a clean
checkout has not been measured.
`make power-sources` writes the top's supply feed points again from its
grid.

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
