# Obidos-EMC

Obidos-EMC is a write-back embedding cache with a fused momentum update, for
one HBM3 pseudo-channel of a recommendation training accelerator. It holds
1,024 lines, each a 64-element BF16 weight row with its BF16 momentum row, in
eight bank partitions (`emc_bank`, hardened once and placed eight times) under
a top level (`emc_top`) that steers lookups and gradient rows by row index,
merges responses, arbitrates one 256-bit AXI4 manager and hosts the register
ring. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C.

The design is not signed off. The bank partition is: a whole run of the
sign-off command gave SIGNOFF PASS on the layout that the flow now builds
(bank run B19, commit `26f78bd`). The top is routed with no router
violations, repaired on the same extraction as the sign-off's, with its GDS
(top run R23, the same flow on bank B19's views, commit `26f78bd`, RTL
`89ae533`). The clock totals over both levels, flat timing, the top's IR
drop and DRC, B0's timing and the items listed below stay open.

![emc_top after routing](doc/emc_top_routed.png)

The picture shows the routed top of run R23: the eight banks side by side
across the strip, the stations, relays and response merges in the north band,
and the AXI port and its two merges in the south band. The colours over the
bands give the placement density. The routed bank of run B19 is in
[doc/emc_bank_routed.png](doc/emc_bank_routed.png), and both levels after
placement in [doc/emc_bank_placed.png](doc/emc_bank_placed.png) and
[doc/emc_top_placed.png](doc/emc_top_placed.png).

## Targets and results

Figures of A0 come from bank run B19 and top run R23 (commit `26f78bd`),
and those of B0 from the ECO on R23 (commit `0174e6c`), unless a row names
another run.

| target | specification | A0 | B0 | from |
|---|---|---|---|---|
| hit latency, first beat | at most 13 cycles | 13 | the same RTL | testbench `test=latency` |
| lookup rows, sustained | one every 4 cycles | 4.00 | the same RTL | testbench `test=workload` |
| gradient rows, sustained | one every 4 cycles | 4.00 | the same RTL | testbench `test=workload` |
| SRAMs | 88 | 88 (11 a bank) | 88 | netlists |
| cells, bank | 43,528 at synthesis (27,000 before it) | 43,517 at sign-off; 60,444 placed | not touched | synthesis, [runs/size.rst](runs/size.rst), bank B19 sign-off |
| cells, top | 44,471 at synthesis, at most 45,000 | 114,808 routed, of which 30,276 are hold buffers | 503 added and 1,309 removed against A0 | synthesis, top run R23 |
| core clock, bank | 1.0 GHz at SS with OCV | sign-off setup +29.7 ps, hold +8.2 ps (flow +2.6 ps, +9.0 ps) | not touched | [runs/clock_both_levels.rst](runs/clock_both_levels.rst) |
| core clock, top | 1.0 GHz at SS with OCV | flow +1.5 ps setup at SS, +4.1 ps hold at FF on OpenROAD's extraction; sign-off setup -2.2 ps in `func` at SS on 9 AXI read-data inputs (open), hold and electrical pass | flow +3.9 ps setup, +4.3 ps hold; the sign-off's equivalence check passes, its slack was not judged on this B0 (on B0 of R22 it missed by 13.5 ps) | top run R23, [runs/top_b0.rst](runs/top_b0.rst) |
| flat timing over both levels | no miss | setup -75.1 ps, hold -64.9 ps (open) | not run | `flat-timing` on the sign-off's parasitics |
| strip, outline | 6:1; bank at most 44,600 um², top at most 491,400 um² | 6.00:1, 1,680.9 x 280.0 um; 42,390.7 and 470,652 um² | unchanged | [runs/outline.rst](runs/outline.rst) |
| bank utilization | 52% | 55.1% routed, 0.1 point over the check's 3 (open) | unchanged | `check-utilization` |
| channels | at most 12 um | 12 um between banks; bands of 34.56 and 30.24 um ([doc/design_review.rst](doc/design_review.rst)) | unchanged | flow |
| bank routing | to M5 | 0 router violations; sign-off DRC clean on 88 of 440 windows, LVS passes | not touched | bank B19 sign-off |
| top routing | to M7 | 0 router violations, from 3,457 of global route overflow; the sign-off routing check passes | 0 router violations | top run R23 |
| clock insertion, skew | 595 ps, 100 ps over both levels with derates | 729.4 ps and 243.5 ps on the sign-off's parasitics (open); one tree over both levels came to 827.8 ps and 217.6 ps on the flow's | clock tree unchanged | `check-clock`, [runs/clock_both_levels.rst](runs/clock_both_levels.rst) |
| uncertainty, port budgets, derates | as specified | in the constraints; `signoff run --early` passes both levels | B0's own SDC | CI |
| SLVT share | at most 28% | 1.21% of 598,352 cells | | `check-slvt` |
| power | | 700.63 mW at TT, the banks 8 x 84.15 mW (estimate) | | sign-off power at TT |
| static IR drop | 3% per rail, 1.5% in each level | bank 0.935%; top 6.84% and 6.18% by the sign-off command, which draws each bank at one node; 2.36% and 2.04% by the project's mesh check, 2.77% and 2.59% in all at the banks' cells (open, [runs/top_power.rst](runs/top_power.rst)) | | sign-off, `scripts/top_grid_drop.py` |
| scan chains | every chain shifts | 4 of 4 in the bank, 6 of 6 in the top over the routed banks | | [runs/gate_checks.rst](runs/gate_checks.rst) |
| control outputs after reset | never unknown | none unknown at either level | | [runs/gate_checks.rst](runs/gate_checks.rst) |
| B0 cells touched | at most 10% a level | | 6.62% (503 added, 1,309 removed, 5,547 resized, 2,729 moved), clock trees of 2,149 cells unchanged, no flop added | `eco/touched_cells.py` |
| mutants, coverage | 26 of 30, 14 of 20; coverage as the sign-off command's bars | top 26 of 30 and 18 of 20, bank 28 of 30 and 17 of 20; coverage passes at both levels | the same RTL | CI run on `bf638a9`, bank B19 sign-off |

Figures from the testbench, the mutants and coverage come from the CI run on
commit `bf638a9` and the bank's sign-off run of B19. The hit latency is the
worst over the eight banks. Slack, power and IR figures that include an SRAM
rest on typical-only views or the specification's macro power, so they are
estimates. The flow's extraction of the top is OpenROAD's, as the sign-off's,
and `check-clock` on it read top run R22 within 1 ps of the sign-off's own
parasitics.

## What is closed and open

The RTL is frozen at commit `89ae533`, the last to change it, and CI runs
coverage from commit `1c7ef78` on.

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
flat timing, the top's grid drop), each seen to fail on a bad input. On top
run R23 the sign-off command passed grid, macros, placement, routing, levels and power (its only failed item was the old pending row of power), and its timing checks were cut short when the machine ran out of memory
([runs/top_signoff.rst](runs/top_signoff.rst)).

Open, each with its figure in `signoff/pending`:

* both clock totals over the two levels: 729.4 ps of insertion against
  595 ps and 243.5 ps of skew against 100 ps (`check-clock` on the
  sign-off's parasitics, bank run B19 and top run R23). One tree over both levels was designed and built (runs
  K1 to K14): it came to 827.8 ps and 217.6 ps, because its matching ran on
  the tree builder's own timing, about 100 ps early, and the spine alone
  takes about 360 ps at SS. This is the first of three attempts at the
  structure as a whole ([runs/clock_both_levels.rst](runs/clock_both_levels.rst));
* flat timing over both levels: -75.1 ps of setup at SS and -64.9 ps of hold
  at FF, on AXI port paths, which the flat view counts from the mean clock
  arrival over the banks' registers too, about 80 ps after the top's own;
* the top's IR drop, over its 1.5% share: 6.84% by the sign-off command,
  which draws each bank's current at one node in its middle, and 2.36% by
  the project's mesh check, which spreads it over the bank's M5 pins
  ([runs/top_power.rst](runs/top_power.rst));
* the top's sign-off setup on R23: -2.2 ps in `func` at SS on 9 endpoints
  (`axi_rdata` into the AXI port's read register), where the flow reads
  +1.5 ps; hold and electrical pass, and the clocks check had not ended at
  landing;
* the top's DRC, which the sign-off command cannot finish in a session at
  this die size (947 windows, about 12 hours); the router's count of 0
  stands in. It was not run again this time, and no whole run of the top
  exists;
* the bank's utilization, 55.1% against 52% within 3 points;
* B0: on top run R23 the ECO meets B0's budgets in the flow's timing
  (+3.9 ps and +4.3 ps) with 6.62% of the cells touched and the clock trees
  unchanged, but only its equivalence check has been run at sign-off, and
  no whole B0 run, hand-off views or release exist
  ([runs/top_b0.rst](runs/top_b0.rst));
* the B0-ready layout of A0: the response link's output registers stand
  223 to 419 um from the east edge, and A0 keeps far less than the 100 ps
  on the response and AXI port paths that the specification's B0 section
  asks for ([runs/top_b0.rst](runs/top_b0.rst));
* the table of where the top's hold buffers sit (`runs/top_eco.rst`) was
  not made again for R23, which has 30,276 of them against R22's 33,623;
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
The top's sign-off run takes over 12 hours, most of it in the DRC of its 947
windows, so its wall time from a clean checkout has not been measured.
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
