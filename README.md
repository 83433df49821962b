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
(bank run 15, commit `a40f011`), as it did on the previous outline (run 14,
commit `3c09cd2`). The present bank is wider and lower, so that the top's
bands can be tall enough to route. The top has its clock tree but no routed
layout: its route stage stops at both of its limits, with 4,035 of overflow
against 3,000 and -41.2 ps against -25 ps on the global routes after repair
(top run R13a, see below).

![emc_bank after routing](doc/emc_bank_routed.png)

The picture shows the routed bank of run 15 (RTL `657f8d5`, flow
`8871279`): the eight data macros in a row across the middle from the west
edge, the tag macros and the gradient queue north of it, and the spare width
east of the row free of cells. The top after placement (top run R13a, RTL
`89ae533`, flow `4df3b60`) is in [doc/emc_top_placed.png](doc/emc_top_placed.png),
with its cells gathered in the north band over banks 2, 4 and 6, where the
stations and the response merges stand, and in the south band at the AXI
port and the two AXI merges.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| hit latency, first beat | at most 13 cycles | 13 | testbench `test=latency` |
| lookup rows, sustained | one every 4 cycles | 4.00 | testbench `test=workload` |
| gradient rows, sustained | one every 4 cycles | 4.00 | testbench `test=workload` |
| SRAMs | 88 | 88 (11 a bank) | netlists |
| cells, bank | about 27,000 | 43,528 (13,533 flops), `LANES` = 2 | synthesis, RTL `657f8d5`, [runs/size.rst](runs/size.rst) |
| cells, top | about 15,000 | 44,471 | synthesis, RTL `89ae533` |
| cells, all | about 231,000 | 392,695 | synthesis, RTL `657f8d5` and `89ae533` |
| core clock, bank | 1.0 GHz at SS with OCV | sign-off setup +48.1 ps, hold +0.6 ps (run 15; flow +24.7 ps, +4.3 ps); +29.2 ps and +3.3 ps on run 14 | [runs/bank_signoff.rst](runs/bank_signoff.rst), [runs/outline_bank.rst](runs/outline_bank.rst) |
| core clock, top | 1.0 GHz at SS with OCV | +76.8 ps at placement, +5.6 ps after the clock tree, -41.2 ps (TNS -215.5 ps) on the global routes after repair (top run R13a); -210.3 ps before the relay change (run F0) (open) | [runs/top_relays.rst](runs/top_relays.rst), [runs/top_fences.rst](runs/top_fences.rst) |
| strip | 6:1 | 6.00:1, 1,680.9 x 280.0 um (run 14: 6.03:1) | [runs/outline.rst](runs/outline.rst) |
| bank utilization | 52% | 54.7% routed in runs 14 and 15 (`check-utilization` on run 14, within 3 points) | bank runs 14, 15 |
| channels | at most 12 um | 12 um between banks; the top's bands are 34.56 and 30.24 um ([doc/design_review.rst](doc/design_review.rst)) | flow |
| bank routing | to M5 | 0 router violations, 0 pins over the slew limit; sign-off DRC clean on 92 of 456 windows, LVS passes (run 14); the same for run 15, DRC clean on 88 of 440 windows | [runs/bank_signoff.rst](runs/bank_signoff.rst) |
| top routing | to M7 | global route overflow 4,035 after repair, over the router's limit of 3,000 (top run R13a; 3,152 in run F0, 671,887 with the previous 10.8 um bands) (open) | [runs/top_relays.rst](runs/top_relays.rst), [runs/top_demand.rst](runs/top_demand.rst) |
| clock insertion, skew | 595 ps, 100 ps over both levels with derates | bank 215.7 to 271.8 ps from its pin, 56.2 ps apart against its 25 ps share (`check-clock`); the top's spine reaches the bank pins at 353 to 403 ps and its tree the top's registers at 668 to 687 ps, the two matched at the port (open) | bank run 14, top run R13a |
| uncertainty, port budgets, derates | as specified | in the constraints; `signoff run --early` passes both levels | CI |
| SLVT share | at most 28% | 1.17% (routed bank of run 15, top of run R13a after its clock tree) | `check-slvt`, [runs/target_checks.rst](runs/target_checks.rst) |
| static IR drop | 3% per rail, 1.5% in the bank | bank 0.935% at 83.6 mW (run 14), 0.935% at 84.0 mW (run 15); top not routed | [runs/bank_signoff.rst](runs/bank_signoff.rst) |
| scan chains | every chain shifts | 4 of 4 in the routed bank (run 15), 6 of 6 at the top after its clock tree (top run R13a) over the routed banks | [runs/gate_checks.rst](runs/gate_checks.rst) |
| control outputs after reset | never unknown | none unknown at either level | [runs/gate_checks.rst](runs/gate_checks.rst) |
| mutants | 26 of 30, 14 of 20 | top 26 of 30 and 18 of 20, bank 28 of 30 and 17 of 20 | CI run on `6d86947`, and the bank's sign-off runs |

Figures from the testbench and the mutants come from the CI run on commit
`6d86947` (10 steps passed in 13.6 minutes). The hit latency is the worst
over the eight banks, 12 cycles at banks 4, 6 and 7 and 13 at the others. Slack, power and IR figures that
include an SRAM rest on typical-only views or the specification's macro
power, so they are estimates. Sign-off figures of run 14 come from the whole run at commit
`3c09cd2`, and those of run 15 from the whole run at commit `a40f011`.

## What is closed and open

Closed: the specification and review table, the two protocol models, the
arithmetic reference model with its cross-check, the full RTL of both levels,
the self-checking testbench with a case for every review finding and the
mutant bars at both levels, constraints of both levels and modes, placement
of both levels, the bank's clock tree, routing, extraction, GDS and views
with SIGNOFF PASS on both outlines, the top's clock tree, and
the project's own check scripts (scan shift, reset X check, clock budget,
SLVT share, utilization, flat timing), each seen to fail on a bad input.

Open, each with its figure in `signoff/pending`:

* the top's route stage stops at 4,035 of overflow against 3,000 and at
  -41.2 ps against -25 ps on the global routes after repair (top run R13a).
  The relays now give each bank a register of its own, which took the worst
  slack from -210.3 ps to -41.2 ps; the overflow sits round the stations of
  banks 0 to 3 and the east AXI merge
  ([runs/top_relays.rst](runs/top_relays.rst));
* the top's tree reaches its registers at 668 to 687 ps, and its spine the
  bank pins at 353 to 403 ps against its 270 ps share before the port delay
  that matches the two (top run R13a), and the bank's sinks lie 56.2 ps apart
  against a 25 ps share (run 14), so both clock totals over the two levels
  are missed;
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
top's route stage.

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
