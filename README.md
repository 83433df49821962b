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
run B19, built again on commit `c884f97`). The top is routed with no router
violations and passes setup, hold and the electrical limits at sign-off (top
run R29, flow commit `8dabc3f`, RTL `bef4637`), and B0, an ECO on R29,
passes setup, hold, the electrical limits, equivalence and the frozen
checks at sign-off. The clock totals over both levels, flat timing, the
top's IR drop and DRC, and the items listed below stay open.

![emc_top after routing](doc/emc_top_routed.png)

The picture shows the routed top of run R29: the eight banks side by side
across the strip, the stations, relays and response merges in the north band,
and the AXI port and its two merges in the south band. The colours over the
bands give the placement density. The routed bank of run B19 is in
[doc/emc_bank_routed.png](doc/emc_bank_routed.png), and both levels after
placement in [doc/emc_bank_placed.png](doc/emc_bank_placed.png) and
[doc/emc_top_placed.png](doc/emc_top_placed.png).

## Targets and results

Figures of A0 come from bank run B19 and top run R29 (flow commit
`8dabc3f`), and those of B0 from the ECO on R29 (the same commit), unless a
row names another run.

| target | specification | A0 | B0 | from |
|---|---|---|---|---|
| hit latency, first beat | at most 13 cycles | 13 | the same RTL | testbench `test=latency` |
| lookup rows, sustained | one every 4 cycles | 4.00; 4.00 with the banks taken in turn, with and without gradient rows and paced at one every 4 cycles | the same RTL | testbench `test=workload`, `test=throughput` |
| gradient rows, sustained | one every 4 cycles | 4.00 | the same RTL | testbench `test=workload` |
| SRAMs | 88 | 88 (11 a bank) | 88 | netlists |
| cells, bank | 43,528 at synthesis (27,000 before it) | 43,517 at sign-off; 60,444 placed | not touched | synthesis, [runs/size.rst](runs/size.rst), bank B19 sign-off |
| cells, top | 44,838 at synthesis, at most 45,000 | 102,288 routed, of which 20,364 are hold buffers | 337 added, 497 resized, 118 moved against A0 | synthesis, top run R29 |
| core clock, bank | 1.0 GHz at SS with OCV | sign-off setup +29.7 ps, hold +8.2 ps (flow +2.6 ps, +9.0 ps) | not touched | [runs/top_signoff.rst](runs/top_signoff.rst) |
| core clock, top | 1.0 GHz at SS with OCV | sign-off setup +9.7 ps, hold +4.3 ps, both modes; worst slew 0.219 ns; flow +8.9 ps, +4.3 ps | sign-off setup +4.2 ps, hold +4.3 ps, both modes; worst slew 0.224 ns; flow +3.3 ps, +4.3 ps | [runs/top_signoff.rst](runs/top_signoff.rst), [runs/top_b0.rst](runs/top_b0.rst) |
| flat timing over both levels | no miss | setup -44.1 ps, hold -4.3 ps (open) | not run | `flat-timing` on the sign-off's netlist and parasitics |
| strip, outline | 6:1; bank at most 44,600 um², top at most 491,400 um² | 6.00:1, 1,680.9 x 280.0 um; 42,390.7 and 470,652 um² | unchanged | [runs/outline.rst](runs/outline.rst) |
| bank utilization | 52% | 55.1% routed, 0.1 point over the check's 3 (open) | unchanged | `check-utilization` |
| channels | at most 12 um | 12 um between banks; bands of 34.56 and 30.24 um ([doc/design_review.rst](doc/design_review.rst)) | unchanged | flow |
| bank routing | to M5 | 0 router violations; sign-off DRC clean on its windows, LVS passes | not touched | bank B19 sign-off |
| top routing | to M7 | 0 router violations, from 4,544 of global route overflow; the sign-off's routing, LVS, grid and macros checks pass | 0 router violations; its LVS passes at sign-off; its routing, grid and macros checks were not run | top run R29 |
| clock insertion, skew | 595 ps, 100 ps over both levels with derates | 717.1 ps and 222.1 ps on the sign-off's parasitics (open; R24 705.1 ps and 216.7 ps) | clock trees unchanged | `check-clock`, [runs/clock_both_levels.rst](runs/clock_both_levels.rst) |
| uncertainty, port budgets, derates | as specified | in the constraints; `signoff run --early` passes both levels | B0's own SDC | CI |
| SLVT share | at most 28% | 1.20% of 585,832 cells | | `check-slvt` |
| power | | sign-off power passes, the banks 8 x 84.19 mW (estimate) | | sign-off power at TT |
| static IR drop | 3% per rail, 1.5% in each level | bank 0.94%; top 2.33% on VDD and 1.83% on VSS by the project's mesh check, 1.90% and 1.66% at the banks' pins, 2.84% and 2.58% in all at the banks' cells; the sign-off command's IR check was killed for memory on R29 and read 6.84% and 6.19% on R24, drawing each bank at one node (open, [runs/top_power.rst](runs/top_power.rst)) | | sign-off, `scripts/top_grid_drop.py` |
| scan chains | every chain shifts | 4 of 4 in the bank, 6 of 6 in the top over the routed banks | | [runs/gate_checks.rst](runs/gate_checks.rst) |
| control outputs after reset | never unknown | none unknown at either level | | [runs/gate_checks.rst](runs/gate_checks.rst) |
| B0 cells touched | at most 10% a level | | 0.82% (337 added, 497 resized, 118 moved), clock trees of 1,908 cells unchanged, no flop added | `eco/touched_cells.py` |
| mutants, coverage | 26 of 30, 14 of 20; coverage as the sign-off command's bars | both levels pass their bars; coverage passes at both levels | the same RTL; passes | sign-off runs of bank B19, top R29 and B0 |

Figures from the testbench, the mutants and coverage come from the sign-off
runs of bank B19, top R29 and B0 on R29. A CI trial from a clean clone of
commit `ed1b875` passed 10 of 10 steps in 701 s. The hit latency is the worst over the eight banks.
Slack, power and IR figures that include an SRAM rest on typical-only views
or the specification's macro power, so they are estimates. The flow's
extraction of the top is OpenROAD's, as the sign-off's.

## What is closed and open

The RTL is frozen at commit `bef4637`, the last to change it, and CI runs
coverage from commit `1c7ef78` on. Top run R29 lays A0 out again for B0: the
clock gates behind `rsp_ready` and the AXI readies are kept off the DC gate
sizes, whose enables need about 50 ps more setup, and the routed repair
mends every pin inside its slew margin. No ECO or metal change of an earlier
layout is needed for it.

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
run R29 the sign-off command passed slack, electrical, clocks, sdc,
constrained, exceptions, parasitics, corners, placement, power,
grid, macros, routing, LVS, equivalence, the RTL match, structure, crossings, gate simulation,
the testbench, coverage, mutants, levels and goals; on B0 it passed slack,
electrical, equivalence, frozen, clocks, sdc, constrained, exceptions,
parasitics, corners, placement, LVS, the RTL match, structure, crossings,
gate simulation, the testbench, coverage, mutants, levels and goals
([runs/top_signoff.rst](runs/top_signoff.rst), [runs/top_b0.rst](runs/top_b0.rst)).

Open, each with its figure in `signoff/pending`:

* both clock totals over the two levels: 717.1 ps of insertion against
  595 ps and 222.1 ps of skew against 100 ps (`check-clock` on the
  sign-off's parasitics, bank run B19 and top run R29; R24 had 705.1 ps and
  216.7 ps). The spine reaches the west banks' pins 34 ps later than the
  east banks' on the extracted wires. One tree over both levels was designed
  and built (runs K1 to K14): it came to 827.8 ps and 217.6 ps, because its
  matching ran on the tree builder's own timing, about 100 ps early, and the
  spine alone takes about 360 ps at SS. This is the first of three attempts
  at the structure as a whole
  ([runs/clock_both_levels.rst](runs/clock_both_levels.rst));
* flat timing over both levels: -44.1 ps of setup at SS on `axi_arready`
  into an AR queue register and -4.3 ps of hold at FF into `rsp_data[212]`,
  which the flat view counts from the mean clock arrival over the banks'
  registers too;
* the top's IR drop, over its 1.5% share (2.33% on VDD by the project's mesh check on R29; the command's IR check was killed for memory there and read 6.84% on R24), where the sign-off
  command draws each bank's current at one node in its middle and the
  project's mesh check spreads it over the bank's M5 pins
  ([runs/top_power.rst](runs/top_power.rst));
* the top's DRC: it was run again on R29 and stopped after 485 of its 947 windows to free memory for LVS; at about 6.6 windows a minute a run of its own needs about three hours, and the router's count of 0 violations stands in until then;
* B0's layout checks: its LVS passes, but its grid, macros, power, IR and
  routing checks were killed for memory beside the top's and are not judged;
* the bank's utilization, 55.1% against 52% within 3 points;
* A0's slack on the response and AXI port paths stays under the 100 ps that
  B0 takes away (13.9 ps on `rsp_ready`, 8.9 ps on the AXI inputs), so B0
  closes by its own repair, by 3.3 ps in the flow and 4.2 ps at sign-off;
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
