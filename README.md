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
(bank run 15, commit `a40f011`). The top is routed with no router violations,
repaired on the same extraction as the sign-off's, with its GDS (top run R22,
flow `bf638a9`, RTL `89ae533`), and a build from an empty folder gave both levels again with the same figures. The clock totals over both levels, flat
timing, the top's DRC and the items listed below stay open.

![emc_top after routing](doc/emc_top_routed.png)

The picture shows the routed top of run R22: the eight banks side by side
across the strip, the stations, relays and response merges in the north band,
and the AXI port and its two merges in the south band. The colours over the
bands give the placement density. The routed bank of run 15 is in
[doc/emc_bank_routed.png](doc/emc_bank_routed.png), and both levels after
placement in [doc/emc_bank_placed.png](doc/emc_bank_placed.png) and
[doc/emc_top_placed.png](doc/emc_top_placed.png).

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| hit latency, first beat | at most 13 cycles | 13 | testbench `test=latency` |
| lookup rows, sustained | one every 4 cycles | 4.00 | testbench `test=workload` |
| gradient rows, sustained | one every 4 cycles | 4.00 | testbench `test=workload` |
| SRAMs | 88 | 88 (11 a bank) | netlists |
| cells, bank | about 27,000 | 43,528 (13,533 flops), `LANES` = 2 | synthesis, RTL `657f8d5`, [runs/size.rst](runs/size.rst) |
| cells, top | about 15,000 | 44,471 at synthesis; 116,260 routed, of which 33,623 are hold buffers | synthesis, RTL `89ae533`; top run R22, [runs/top_eco.rst](runs/top_eco.rst) |
| cells, all | about 231,000 | 392,695 | synthesis, RTL `657f8d5` and `89ae533` |
| core clock, bank | 1.0 GHz at SS with OCV | sign-off setup +48.1 ps, hold +0.6 ps (run 15; flow +24.7 ps, +4.3 ps); +29.2 ps and +3.3 ps on run 14 | [runs/bank_signoff.rst](runs/bank_signoff.rst), [runs/outline_bank.rst](runs/outline_bank.rst) |
| core clock, top | 1.0 GHz at SS with OCV | +1.3 ps setup at SS and +4.0 ps hold at FF on OpenROAD's extraction (top run R22); sign-off slack passes at +1.6 ps and +4.0 ps; flat over both levels -56.9 ps and -38.0 ps (open) | [runs/top_eco.rst](runs/top_eco.rst), [runs/top_signoff.rst](runs/top_signoff.rst), [runs/target_checks.rst](runs/target_checks.rst) |
| strip | 6:1 | 6.00:1, 1,680.9 x 280.0 um (run 14: 6.03:1) | [runs/outline.rst](runs/outline.rst) |
| bank utilization | 52% | 54.7% routed in runs 14 and 15 (`check-utilization` on run 14, within 3 points) | bank runs 14, 15 |
| channels | at most 12 um | 12 um between banks; the top's bands are 34.56 and 30.24 um ([doc/design_review.rst](doc/design_review.rst)) | flow |
| bank routing | to M5 | 0 router violations, 0 pins over the slew limit; sign-off DRC clean on 92 of 456 windows, LVS passes (run 14); the same for run 15, DRC clean on 88 of 440 windows | [runs/bank_signoff.rst](runs/bank_signoff.rst) |
| top routing | to M7 | 0 router violations, from 5,421 of global route overflow; 0 pins over the slew or load limit on OpenROAD's extraction; the sign-off routing check passes (top run R22) | [runs/top_route.rst](runs/top_route.rst), [runs/top_eco.rst](runs/top_eco.rst) |
| clock insertion, skew | 595 ps, 100 ps over both levels with derates | 806.8 ps and 213.7 ps: the spine reaches the bank pins at 473 to 493 ps nominal, the bank's sinks lie up to 289 ps behind them, and the top's tree reaches its registers at 624 to 707 ps (open) | `check-clock` on bank run 15 and top run R22, [runs/target_checks.rst](runs/target_checks.rst) |
| uncertainty, port budgets, derates | as specified | in the constraints; `signoff run --early` passes both levels | CI |
| SLVT share | at most 28% | 1.13% of 584,564 cells (bank run 15, top run R22) | `check-slvt`, [runs/target_checks.rst](runs/target_checks.rst) |
| static IR drop | 3% per rail, 1.5% in the bank | bank 0.935% at 83.6 mW (run 14), 0.935% at 84.0 mW (run 15); top not judged: the command asks for the SRAMs to be macros of the top's layout, where the banks are (open) | [runs/bank_signoff.rst](runs/bank_signoff.rst) |
| scan chains | every chain shifts | 4 of 4 in the routed bank (run 15), 6 of 6 in the final top (run R22) over the routed banks | [runs/gate_checks.rst](runs/gate_checks.rst) |
| control outputs after reset | never unknown | none unknown at either level | [runs/gate_checks.rst](runs/gate_checks.rst) |
| mutants, coverage | 26 of 30, 14 of 20; coverage as the sign-off command's bars | top 26 of 30 and 18 of 20, bank 28 of 30 and 17 of 20; coverage passes at both levels | CI run on `bf638a9` |

Figures from the testbench, the mutants and coverage come from the CI run on
commit `bf638a9` (10 steps passed in 14.5 minutes). The hit latency is the worst
over the eight banks, 12 cycles at banks 4, 6 and 7 and 13 at the others. Slack, power and IR figures that
include an SRAM rest on typical-only views or the specification's macro
power, so they are estimates. Sign-off figures of run 14 come from the whole run at commit
`3c09cd2`, and those of run 15 from the whole run at commit `a40f011`.

## What is closed and open

The RTL is frozen at commit `89ae533`, the last to change it, and CI runs
coverage from commit `1c7ef78` on.

Closed: the specification and review table, the two protocol models, the
arithmetic reference model with its cross-check, the full RTL of both levels,
the self-checking testbench with a case for every review finding and the
mutant bars at both levels, constraints of both levels and modes, the bank
through routing, GDS and views with SIGNOFF PASS, the top through placement,
its clock tree, routing with no router violations, repair on the same
extraction as the sign-off's, GDS and the scan shift and reset X check of its
final netlist, a build of both levels from an empty folder to GDS, and the project's own check scripts (scan shift, reset X
check, clock budget, SLVT share, utilization, flat timing), each seen to
fail on a bad input. On top run R22 the sign-off command passed lock, size,
structure, design, bench, coverage, equiv, rtl, crossings, gatesim (22 of
22), placement, LVS, parasitics, corners, slack and electrical, and on R22
rebuilt grid, macros and routing
([runs/top_signoff.rst](runs/top_signoff.rst)).

Open, each with its figure in `signoff/pending`:

* both clock totals over the two levels: 806.8 ps of insertion against
  595 ps and 213.7 ps of skew against 100 ps (`check-clock`, bank run 15 and
  top run R22). The spine reaches the bank pins at 473 to 493 ps and the top's
  own tree its registers at 624 to 707 ps, and the bank's sinks lie 56.1 ps
  apart against a 25 ps share. Three ways to shorten the top's part were
  tried and missed ([runs/top_clock_tree.rst](runs/top_clock_tree.rst)), and
  a fix needs the trees of both levels reworked;
* flat timing over both levels: -56.9 ps of setup at SS and -38.0 ps of hold
  at FF, on port paths, which the flat view counts from the mean clock
  arrival over the banks' registers too
  ([runs/target_checks.rst](runs/target_checks.rst));
* the top's power and IR drop, which the command cannot judge at the top:
  the locked limits give a power for each SRAM type, and the command asks
  for each to be a macro of the top's layout, whose macros are the banks.
  The bank's power and IR drop pass at its own level;
* the checks of clocks, sdc, constrained and exceptions on R22, which passed
  on run R18 and had not ended on R22 when these figures were taken;
* the top's DRC, which the sign-off command cannot finish in a session at this
  die size (947 windows, about 12 hours); the router's count of 0 stands in;
* the cell counts are over the plan (see above);
* the B0 revision, which follows A0 sign-off.

## Using the repository

`make ci` is the test command. It runs the sign-off command's checks of
sources, testbench, mutants and coverage on both levels, the arithmetic tests and the
bank's unit benches, synthesis, the flow through global placement of the bank,
the equivalence check of that netlist against the RTL, `signoff run --early`
on both levels and the floorplan check. `make model` runs the protocol models
(it needs the `rumur` package). `tests/bench/run.sh` runs the testbench alone.
`make signoff` builds both levels from synthesis to GDS, runs the sign-off
command on each and then the project's own checks. The top's sign-off run
takes over 12 hours, most of it in the DRC of its 947 windows.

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
