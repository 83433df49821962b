Sign-off of the top without a layout
====================================

A whole ``signoff run signoff/emc_top.toml -j 4`` was made on commit
``af74377`` with the top's synthesized netlist of RTL ``98860c6`` and the
bank's views from its routed layout (bank run 13). The top has no routed
layout (``top_routing.rst``), so every check that reads ``final.def`` could
not run, and the verdict is FAIL::

  SIGNOFF FAIL emc_top (not signed off): 6 passed; failed: coverage, sdc, constrained, exceptions; open: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, levels, record; not applicable: frozen, rebuilt, faults
  figures: bench_lookup_row_cycles=4 bench_grad_row_cycles=4 bench_cycles=5616 bench_hit_latency_cycles=13 synth_cells=39893

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - lock, design, bench, mutants, size, goals
     - pass
     - mutants 27 of 30 and 18 of 20, as in CI
   * - coverage
     - fail
     - only on its pending row: the coverage of the top now meets its bars,
       so the row was narrowed to the bank
   * - sdc, constrained, exceptions
     - fail, could not run
     - no ``final.def``; ``signoff run --early`` passes all three on the
       synthesized netlist in CI
   * - gatesim
     - open, 0 of 12
     - see below
   * - every layout check, equiv, rtl, structure, levels
     - open
     - no routed layout or netlist of the top
   * - record
     - open
     - ``runs/signoff.csv`` is written by a whole run with ``--record``

The gate-level runs of the testbench on the synthesized top, with the banks
as RTL under it, stopped at the first clock edge in every run and with every
start state (three random seeds and all ones)::

  fail synth/test=latency: fails from seed1, seed2, seed3, ones: %Error: emc_rsp_buffer.sv:314: Assertion failed in emc_tb.dut.u_u_bank_0.u_responses.credits_bounded: 'assert' failed.

The banks' flops start in an arbitrary state, and so does the top's reset
pipeline, which reaches the banks a few cycles after ``core_rst_n`` falls. In
those cycles a bank's reset input can read as released, and its properties,
which hold off only while their reset is low, see the arbitrary credit count.
The properties need to hold off until their block has seen a reset. The
bank's whole run on its run 13 failed its gate-level runs the same way, on
the top's ``select_copies`` in ``emc_rsp_merge`` at 1 ns (``bank_signoff.rst``).

A hold-off was tried in every unit with properties: a count of the edges at
which the unit's reset was low, kept outside synthesis by ``ifndef
SYNTHESIS``, with the properties off until six such edges in a row (the ring
node until its first reset). The testbench passed with it, and both
synthesized netlists came out the same byte for byte. In the bank's
gate-level runs the first form, which waited for a single low edge, moved the
first failure to ``pass_available`` in a station at 2 ns, where the pipeline
had passed on an arbitrary low and then an arbitrary high. The sign-off
command's design check then refused the change::

  fail rtl/tool_switches: 19 places where one tool reads other code than another, assertions aside: rtl/emc_arbiter.sv:15 `ifndef SYNTHESIS, ...

So the count must take a form that every tool reads alike, and the change
was not kept. The gate-level runs stay open until then.

The count now stands in the RTL without any switch: its two registers start
at zero by their declarations, and they drive nothing but the properties, so
synthesis removes them. The design check passes it, the testbench passes on
the RTL (15 of 15 items, hit latency 13 cycles), and the synthesized netlists
of both levels are the same byte for byte as before. The bank's gate-level
runs on its run 13 then passed, on the synthesized and the routed netlist
from every start state::

  FAIL  gatesim      22 of 23 items passed, 959 s
        fail pending/*: nothing fails under the pending row emc_*:gatesim: remove the row

The one failing item is the pending row that no longer had a miss under it.
With the same count in the bank's units, the top's 11 runs on its
synthesized netlist, with the banks as RTL, passed from every start state as
well. The top's gate-level runs stay open only because the top has no routed
netlist::

  OPEN  gatesim      11 of 12 items passed, 244 s
        error final/build: files.def: there is no file build/emc_top/final.def

Sign-off of the routed top (run R18)
------------------------------------

Top run R18 (flow ``9841cab``, RTL ``89ae533``) is the first routed top, on
the views of bank run 15 (``top_route.rst``). Its sign-off was made in two
parts.

A whole ``signoff run signoff/emc_top.toml -j 4 --record`` on commit
``b6d86d2`` passed every check that it finished in its first 75 minutes::

  PASS  size         2 of 2 items passed, 201 s
  PASS  structure    7 of 7 items passed, 221 s
  PASS  design       14 of 14 items passed, 233 s
  PASS  bench        15 of 15 items passed, 336 s
  PASS  equiv        6 of 6 items passed, 416 s
  PASS  coverage     3 of 3 items passed, 436 s
  N/A   antenna      the kit has no antenna rules
  PASS  rtl          6 of 6 items passed, 492 s
  PASS  crossings    9 of 9 items passed, 2043 s
  PASS  gatesim      22 of 22 items passed, 2083 s
  PASS  mutants      2 of 2 items passed, 3212 s

The mutants' survivors are those of CI (top 26 of 30 and 18 of 20), and the
gate-level runs pass on the synthesized and the final netlist from every
start state. The run was then stopped in its DRC. The check cuts the top's
die of 1,680.9 x 280.0 um into 10 um windows and checks a fifth of them, 947
windows. Each window took 2 to 21 minutes in the kit's deck on this machine
(window 0 from 21:26 to 21:47 beside the mutants, later ones about 3 minutes
a job), so the check needs about 12 hours at 4 jobs, more than a session
lasts. The bank's 88 windows took 69 minutes. The DRC of the top is
therefore open with a ``tool:`` reason, and the detailed router's own count,
0 violations after routing and after each repair (``top_route.rst``),
stands in for it.

The remaining checks were then run with ``--only`` on the same layout, at 8
jobs (and the timing checks again at 4 jobs in a folder of their own, with
the same results)::

  PASS  placement    4 of 4 items passed, 572 s
  PASS  lvs          7 of 8 items passed, 5496 s
  OPEN  electrical   18 of 19 items passed, 6092 s
        fail port_buffers: 7 ports meet logic with no buffer or pad between: axi_awready, axi_bvalid, axi_rvalid, core_rst_n, ring_in_valid and 2 more
  PASS  parasitics   3 of 3 items passed, 6098 s
  OPEN  slack        33 of 36 items passed, 6101 s
        fail setup/func/SS: -0.017361 ns (at least 0), u_bank_7/aw_valid to g_axi_merge[1].u_axi_merge.g_read[3].released$_DFF_P_/D; 31 of 57979 endpoints miss, by 0.1751 ns in all
        fail hold/func/FF: -0.029889 ns (at least 0), u_relay_west.g_port[2].data_n[62]$_DFF_P_/QN to u_bank_2/gb_data[62]; 374 of 57965 endpoints miss, by 2.355 ns in all
        fail hold/shift/FF: -0.029889 ns (at least 0), u_relay_west.g_port[2].data_n[62]$_DFF_P_/QN to u_bank_2/gb_data[62]; 374 of 57971 endpoints miss, by 2.355 ns in all
  PASS  corners      11 of 11 items passed, 6101 s
  PASS  grid         7 of 7 items passed, 9545 s
  PASS  macros       7 of 7 items passed, 9712 s

The timing checks' own run ended with::

  PASS  exceptions   3 of 3 items passed, 8554 s
  PASS  constrained  19 of 19 items passed, 8554 s
  FAIL  clocks       16 of 17 items passed, 8555 s
        fail pending/*: nothing fails under the pending row emc_top:clocks: remove the row
  PASS  sdc          23 of 23 items passed, 8556 s
  figures: period_ns=1 setup_slack_ns=-0.017361 hold_slack_ns=-0.029889 timed_endpoints=1.1726e+05 exceptions=12 excepted_endpoints=636 max_delays_ns=11

The clocks check judges the top's own registers against the mean arrival at
its ports, and passes; the row it names was the one from before routing.
The totals over both levels are the project's own check (``check-clock``).

The LVS item that failed is the pending row from before routing, which had
nothing left under it.

The slack misses are the sign-off's extraction against the flow's. The
repair on the routed layout timed the same paths on the flow's extraction
at +6.5 ps setup and +0.6 ps hold. On the worst hold path the sign-off's
parasitics bring the spine to the pin of bank 2 at 382.7 ps, and the flow's
at 344.7 ps; the launch from the top's tree differs by 10 ps only. The bank's
view gives the same hold time in both (119 ps). A session with the fast
corner alone gave the flow's figure again, so the corners of the flow's
session are not the cause. The misses need repair against the sign-off's
parasitics or with a margin for the spine, which the flow does not have yet.

The seven bare ports are inputs and outputs whose net meets logic directly.
The bank's repair on its routed layout puts a buffer beside such a port,
and the top's repair does not yet do so.

The checks of routing, power, IR drop, levels and the record had not ended
three hours into the run of the layout checks, the routing check's own
process alone having run over two and a half hours, when these figures were
written down. They are on the pending list until a run ends.

Sign-off of top run R22
-----------------------

Top run R22 (flow ``bf638a9``, RTL ``89ae533``) is R18's routed top repaired
again on OpenROAD's extraction, with its ports buffered and six clock gates
delayed (``top_eco.rst``). Its sign-off was run with ``--only`` on every
check but the DRC (see R18) and the mutants, whose RTL and testbench are
those of CI. The first run, at 12 jobs, was stopped by the machine's
out-of-memory killer after 19 minutes, when a CI trial started beside it,
and what it had finished stands::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 184 s
  PASS  structure    7 of 7 items passed, 201 s
  PASS  design       14 of 14 items passed, 217 s
  PASS  bench        15 of 15 items passed, 255 s
  PASS  coverage     3 of 3 items passed, 312 s
  PASS  equiv        6 of 6 items passed, 327 s
  PASS  rtl          6 of 6 items passed, 354 s
  N/A   antenna      the kit has no antenna rules
  PASS  gatesim      22 of 22 items passed, 685 s
  PASS  placement    4 of 4 items passed, 1125 s

The remaining checks were run again at 8 jobs, with only a run of the
crossings check beside them. The command's own process then held about 16 GB and ran its
routing trace and its timing sessions one at a time, each session 15 to 25
minutes, so these had ended when the figures here were taken::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        15 of 15 items passed, 252 s
  PASS  crossings    9 of 9 items passed, 551 s   (a run of its own)
  PASS  lvs          7 of 7 items passed, 6168 s
  FAIL  electrical   19 of 20 items passed, 7102 s
        fail pending/*: nothing fails under the pending row emc_top:electrical: remove the row
  PASS  parasitics   3 of 3 items passed, 7113 s
  FAIL  slack        36 of 37 items passed, 7116 s
        fail pending/*: nothing fails under the pending row emc_top:slack: remove the row
  PASS  corners      11 of 11 items passed, 7116 s

Slack and electrical pass in every mode and corner; each failed only on its
pending row from R18, which is now removed.

The timing sessions that had ended wrote their worst paths
(``timing/MODE/CORNER/sta.tsv``)::

  func/SS   setup  +0.001565 ns  u_bank_0/rsp_data[245] to g_station[0].u_station.g_entry[2].value[245]
  func/TT   setup  +0.141929 ns  rsp_ready to u_rsp_out.u_head_gate.u_icg/ENA
  func/TT   hold   +0.017934 ns  g_axi_merge[0].u_axi_merge.r_data_n[3] to r_data_n[23] (scan input)
  func/FF   hold   +0.003978 ns  g_axi_merge[0].u_axi_merge.far_data_n[168] to u_bank_1/r_data[168]
  shift/FF  hold   +0.003978 ns  the same path
  func/SS   hold   +0.030938 ns  u_input.beat_slot[166] to beat_slot[204] (scan input)

These agree with the flow's timing of R22 on its own extraction of the same
layout (+1.3 ps and +4.0 ps), and the sign-off's parasitics, read into the
flow's timer, gave the same +1.3 ps and +4.0 ps. The verdicts of routing, power, IR drop, grid, macros, clocks, sdc,
constrained, exceptions, levels and goals had not been reached when this
record was written, and routing, power and IR drop, which have never been
judged on a routed top, stay on the pending list. The DRC was started in a run of its own as well and
stopped after 23 minutes, after the first run had been killed for memory,
while it was still in the routing trace that comes before its first window.

Run R22 rebuilt from a clean build folder
-----------------------------------------

The build folder was lost with its machine, so ``make final-emc_top`` was
run on commit ``9e990c7`` from an empty one, at 4 threads. It wrote the bank
and the top again, from synthesis to GDS, with the same figures as bank run
15 and top run R22 at every stage shown here::

  timing: 8_final WNS 24.7 ps, TNS 0.0 ps, hold 4.3 ps, area 22714 um2 with macros, utilization 54.7%    (bank)
  route: global route fit for detailed routing, overflow 5421 of at most 6000, WNS -89.5 ps             (top)
  route: detailed route 1 of 7_eco left 0 violations, listed in build/emc_top/reports/7_eco.drc.rpt
  timing: 8_final WNS 1.3 ps, TNS 0.0 ps, hold 4.0 ps, area 359115 um2 with macros, utilization 77.0%   (top)

The clean build showed one fault of the make file. The top's final target
did not write the bank's typical view, which the top's sign-off reads, so
the first checks below stopped on ``there is no file
build/emc_bank/abstract/emc_bank_tt.lib``. The final target of the top now
writes it, and the checks were started again.

The checks that had not been judged on R22 were then run with ``--only``,
each group in a folder of its own at 4 jobs::

  PASS  grid         7 of 7 items passed, 671 s
  PASS  macros       7 of 7 items passed, 698 s
  FAIL  routing      6 of 7 items passed, 1714 s
        fail pending/*: nothing fails under the pending row emc_top:routing: remove the row
  OPEN  power        0 of 1 items passed, 856 s
        error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
  OPEN  ir           0 of 1 items passed, 856 s

The routing check passes on the routed top, so its pending row is removed.
Power and IR drop cannot run at the top. The top's locked limits give a power for
each SRAM type, and the command asks for each of them to be a macro of the
layout, but the SRAMs are macros of the bank, and the top places the
eight banks as its macros. The two rows stay open with that message. The
bank's power and IR drop pass at its own level (``bank_signoff.rst``), and
the top's IR drop has no figure of its own.

The checks of clocks, sdc, constrained and exceptions were started on the
rebuilt R22 in a fourth run and had not ended when this record was written.
The DRC was not run again on it.

Sign-off of top run R23
-----------------------

Top run R23 is R22's flow on the views of bank run B19 (commit ``26f78bd``,
RTL ``89ae533``), which signed off whole with SIGNOFF PASS. Two runs of the
layout's groups were made side by side at 4 jobs on commit ``0174e6c``. The
physical group ended::

  PASS  grid         7 of 7 items passed, 1078 s
  PASS  macros       7 of 7 items passed, 1237 s
  FAIL  power        4 of 5 items passed, 1683 s
          fail pending/*: nothing fails under the pending row emc_top:power: remove the row
  PASS  placement    4 of 4 items passed, 1825 s
          fail drop/VDD: 6.8387 % (at most 1.5), 47.9 mV at u_bank_2 (525.048, 137.842)
          fail drop/VSS: 6.1827 % (at most 1.5), 43.3 mV at u_bank_2 (527.556, 137.828)
  PASS  routing      6 of 6 items passed, 4269 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: ... power_mw=700.63

The power check's one failed item was the pending row of the top's power,
which no longer had a miss under it and is removed. The IR drop and the
command's single node for each bank are in ``top_power.rst``.

The timing group (slack, electrical, parasitics, corners, clocks) wrote the
sign-off parasitics and then lost its STA session of the shift mode at SS to
the machine's memory (``openroad exited with -9``), while a third run, B0's,
was going too. Its items are errors, not results. A second run of slack,
electrical and clocks alone at 3 jobs gave::

  PASS  electrical   19 of 19 items passed, 2566 s
  FAIL  slack        35 of 36 items passed, 2568 s
          fail setup/func/SS: -0.002198 ns (at least 0), axi_rdata[107] to u_axi_port.r_data[107]$_DFF_P_/D; 9 of 57963 endpoints miss, by 0.01028 ns in all

Its clocks check had not ended at landing. The flow's last extraction read
+1.5 ps on the same layout, so the sign-off's session finds 3.7 ps more on
these AXI inputs, whose budget counts from another register as the mean
clock arrival. The clock totals and flat
timing of ``target_checks.rst`` use the parasitics that the first run wrote.
DRC, LVS, gatesim, equivalence and the checks of sources and testbench were
not run again on R23. Its netlist differs from R22's only in the repair of
the routed layout.

Sign-off of top run R24
-----------------------

The RTL of commit ``bef4637`` holds the first gradient beat's index for the
whole row and gives the west response stage a fifth queue entry with early
credits. Both levels were built again from an empty build folder at 4
threads on commit ``0fc1985``. The bank came out as bank run B19 to the
last figure, and its whole sign-off run with ``--record`` gave SIGNOFF PASS
(setup +29.7 ps, hold +8.2 ps, 84.19 mW on the new workload's activity, IR
drop 0.94% and 0.92%, DRC clean on its windows, 4,042 s). The top, run
R24, is R23's flow with the routed repair's setup goal of 4 ps::

  route: global route fit for detailed routing, overflow 5511 of at most 6000, WNS -24.2 ps
  route: detailed route left 0 violations, listed in build/emc_top/reports/7_route.drc.rpt
  timing: 7_extracted WNS -18.2 ps, TNS -18.3 ps, hold -46.5 ps, area 357693 um2 with macros, utilization 76.7%
  timing: 8_final WNS 2.9 ps, TNS 0.0 ps, hold 5.1 ps, area 358245 um2 with macros, utilization 76.8%

The repair reached +2.9 ps in its first round on the extracted wires and
changed nothing in the other three, so the goal of 4 ps was not met. R24
has 104,609 cells besides taps and fill, 22,761 of them hold buffers, and
synthesis counts 44,838 of its own.

The sign-off ran in two groups side by side, at 4 and 6 jobs, each in a
folder of its own, and B0's trial third. The DRC was left out::

  PASS  placement    4 of 4 items passed, 4624 s
  FAIL  electrical   17 of 19 items passed, 5783 s
          fail slew/func/SS: 2 pins over; worst rebuffer10517/A 0.2683 ns (at most 0.25), u_bank_0/rsp_data[145] 0.2659 ns (at most 0.25)
  PASS  parasitics   3 of 3 items passed, 5790 s
  PASS  corners      11 of 11 items passed, 5797 s
  FAIL  slack        36 of 37 items passed, 5799 s
          fail pending/*: nothing fails under the pending row emc_top:slack: remove the row
  PASS  grid         7 of 7 items passed, 8575 s
  PASS  macros       7 of 7 items passed, 8705 s
  PASS  power        4 of 4 items passed, 9214 s
  OPEN  ir           0 of 2 items passed, 10808 s
          fail drop/VDD: 6.8424 % (at most 1.5), 47.9 mV at u_bank_2 (525.048, 137.842)
          fail drop/VSS: 6.1859 % (at most 1.5), 43.3 mV at u_bank_2 (527.556, 137.828)

  PASS  lock, size, design, structure, bench (16 of 16), coverage, equiv, rtl,
        crossings, gatesim (24 of 24), mutants (2 of 2)

Setup and hold pass in every mode and corner, so the pending row of the
top's slack is removed. The flow's last round of repair ended with two pins
over its slew margin, and the sign-off finds them over the limit itself;
they are listed as ``emc_top:electrical``. The mutants that survived are of
the kinds that ``doc/verification.rst`` lists as left alive. The IR drop is
as on R23 by the command, and the project's mesh check on R24's power per
instance reads 2.54% on VDD and 1.82% on VSS at the worst node, 1.97% and
1.66% at the banks' M5 pins.

The project's own checks on R24 and bank B19 read, with the sign-off's
parasitics of this run:

.. list-table::
   :header-rows: 1

   * - check
     - R23
     - R24
   * - ``check-clock`` insertion, skew
     - 729.4 ps, 243.5 ps
     - 705.1 ps, 216.7 ps
   * - ``flat-timing`` setup at SS, hold at FF
     - -75.1 ps, -64.9 ps
     - -47.9 ps (``rsp_ready`` into a response FIFO gate), -15.9 ps
       (the AW queue's head into ``axi_awaddr``)
   * - ``check-slvt``
     - 1.21%
     - 1.19% of 588,153 cells
   * - scan shift, reset X check
     - pass
     - pass at both levels

Flat timing read the flow's netlist of R24 with the sign-off's parasitics,
which leaves 368 drivers without parasitics, so its figures are close but
not exact.

Not run on R24: the DRC (``emc_top:drc``), and with it a whole run with
``--record``. The physical and timing group ended later with::

  PASS  exceptions   3 of 3 items passed, 13253 s
  PASS  clocks       16 of 16 items passed, 13255 s
  PASS  constrained  19 of 19 items passed, 13255 s
  PASS  sdc          23 of 23 items passed, 13258 s
  PASS  routing      6 of 6 items passed, 14871 s

LVS, levels and goals were still running when this record was written, so
none of them is claimed here.

Sign-off of top run R29
-----------------------

Top run R29 is R24's flow with two changes (commits ``7941e1e`` and
``8dabc3f``). The routed repair now runs while any pin is inside its 10%
slew margin and puts a buffer halfway along a routed wire that repair leaves
there, and the clock gates behind the ready inputs are taken off the DC sizes
for B0 (``top_b0.rst``). On R24 the flow's last round had left two pins
between the margin and the limit, and the sign-off read them at 0.268 and
0.266 ns. R28, the first run with the repair change, left one such pin, a
buffer input 204 um from its driver on a scan output's path, at 5.8% in hand
through four rounds, because repair does not cut a routed wire for its length
alone (``RSZ-9430``); the wire split then took it. The bank is bank run B19,
built again from an empty build folder on commit ``c884f97``, and its whole
sign-off run gave SIGNOFF PASS with the figures of B19 to the last digit.

The flow::

  route: global route fit for detailed routing, overflow 4544 of at most 6000, WNS -38.2 ps
  timing: 7_extracted WNS 9.9 ps, TNS 0.0 ps, hold -29.5 ps, area 357513 um2 with macros, utilization 76.7%
  timing: 7_eco_1 WNS 8.9 ps, TNS 0.0 ps, hold 4.3 ps, area 358013 um2 with macros, utilization 76.8%
  route: 7_eco_1 has 0 pins over their slew or load limit, and the worst keep 12.6% of the slew limit and 83.2% of the load limit

R29 has 102,288 cells besides taps and fill, 20,364 of them hold buffers
(R24: 104,609 and 22,761).

The sign-off ran in groups, each with ``--only`` and a folder of its own:
the timing checks at 4 jobs, the layout checks at 5, the logic checks at 3,
and the DRC alone at 6 jobs. The timing group::

  PASS  parasitics   3 of 3 items passed, 2432 s
  PASS  slack        36 of 36 items passed, 2434 s
  PASS  corners      11 of 11 items passed, 2434 s
  PASS  exceptions   3 of 3 items passed, 4750 s
  PASS  constrained  19 of 19 items passed, 4750 s
  PASS  clocks       16 of 16 items passed, 4750 s
  PASS  sdc          23 of 23 items passed, 4752 s
  FAIL  electrical   19 of 20 items passed, 2426 s
          fail pending/*: nothing fails under the pending row emc_top:electrical: remove the row

Every electrical item passes, the worst slew being 0.2186 ns at SS
(``u_relay_west.g_port[0].data_n[220]$_DFF_P_/SE``). The one failing item
is the command's own demand that the pending row go, and it was removed.
Setup is +9.7 ps in ``func`` at SS (``axi_arready`` into an AR queue count
register) and hold +4.3 ps at FF, in both modes.

The logic group, and a run of the testbench, placement and goals together,
since the goals read the die area from the placement check::

  PASS  lock, size, structure, design, equiv, rtl, bench (16 of 16),
        coverage, crossings, gatesim (24 of 24), mutants (2 of 2), levels
  PASS  goals        4 of 4 items passed, 0 s

The project's own checks on R29 and bank B19, with the sign-off's
parasitics and, for flat timing, its netlists of this run:

.. list-table::
   :header-rows: 1

   * - check
     - R24
     - R29
   * - ``check-clock`` insertion, skew
     - 705.1 ps, 216.7 ps
     - 717.1 ps, 222.1 ps
   * - ``flat-timing`` setup at SS, hold at FF
     - -47.9 ps, -15.9 ps (flow netlist)
     - -44.1 ps (``axi_arready`` into an AR queue count register), -4.3 ps
       (the response head register into ``rsp_data[212]``)
   * - ``check-slvt``
     - 1.19%
     - 1.20% of 585,832 cells
   * - scan shift, reset X check
     - pass
     - pass (6 of 6 chains)

The clock totals came out 12.0 ps and 5.4 ps worse than on R24. The spine
reaches banks 0 to 3 at 395 to 409 ps nominal and banks 4 to 7 at 374 to
381 ps. Both halves have the same buffers and repeaters, and each stretch of
the west half is 4 to 14 ps slower on the extracted wires (to bank 3:
``clkspine_4_0_repeater_1`` 71.9 ps against 66.2 ps for its east twin,
``clkspine_4_0_repeater_2`` 84.5 against 70.5 ps). The spine's wiring was
not looked at further, and nothing in R29's changes touches it.

LVS ran in a group of its own, after the layout group had been killed, and
grid, macros and routing in another::

  PASS  lvs          7 of 7 items passed, 1431 s
  PASS  grid         7 of 7 items passed, 918 s
  PASS  macros       7 of 7 items passed, 1254 s
  PASS  routing      6 of 6 items passed, 2452 s

The layout group (placement, grid, macros, power, IR, routing, LVS at
5 jobs) passed placement and power and was then killed for memory twice, in
its IR check, which took about 36 GB beside the other groups. The IR drop
of R29 is therefore not measured by the command. The project's mesh check on
R29's power per instance (``scripts/top_grid_drop.py``) reads::

  grid: VDD worst 16.33 mV in the mesh, 13.27 mV at a bank's M5 pins with 1.92 mV in V5, 2.332% of 0.7 V, limit 1.5%
  grid: VSS worst 12.78 mV in the mesh, 11.60 mV at a bank's M5 pins with 1.87 mV in V5, 1.825% of 0.7 V, limit 1.5%

against 2.54% and 1.82% on R24.

The DRC was run again, alone in its group at 6 jobs beside the others. It
compared the GDS with the database from 21:18 to 21:33, cut the die into its
947 windows of 10 um by 21:42, and ran the kit's deck on 485 windows by
22:56, about 6.6 windows a minute, where the earlier attempt had taken 2
to 21 minutes a window. It was stopped there, before it judged anything, to
free memory for LVS and the routing check, so a run of about three hours on
its own remains. The raw markers of the finished windows, counted from the
deck's reports, hold beside the stock rules ``GCUT.AUX.1`` (560 in 161
windows), ``M4.W.5`` (286 in 100), ``M5.W.5`` (48 in 21), ``M2.A.1`` (45),
``V1.M2.EN.2`` (41), ``M3.A.1`` (8), and 1 or 2 each of ``ACTIVE.AUX.1``,
``M6.W.5``, ``M7.W.5`` and ``M2.W.1``. The raw reports of the bank's passing
run hold ``GCUT.AUX.1``, ``M4.W.5``, ``M2.A.1``, ``V1.M2.EN.2`` and
``M3.A.1`` too, and none of them is in what that run judged, since a marker
counts only inside its window and off a black box's pins. Which of the top's
would count was not worked out.

Sign-off of top run R32
-----------------------

Top run R32 routes the clock spine and the tree's trunks on M6 and M7, with
twice the spacing on the spine, and aims the top's registers 20 ps after the
banks' (commits ``ed72828`` and ``90a1a53``, ``top_spine.rst``). The bank is
bank run B19. Its GDS was written again by the rebuild, so its whole
sign-off was run again on it, with the same figures to the last digit::

  SIGNOFF PASS emc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The flow::

  route: global route fit for detailed routing, overflow 4874 of at most 6000, WNS -34.0 ps
  timing: 7_extracted WNS 17.6 ps, TNS 0.0 ps, hold -8.7 ps, area 357271 um2 with macros, utilization 76.6%
  timing: 7_eco_1 WNS 19.8 ps, TNS 0.0 ps, hold 10.2 ps, area 357340 um2 with macros, utilization 76.6%

R32 has 94,174 cells besides taps and fill, 12,507 of them hold buffers
(R29: 102,288 and 20,364). The sign-off ran in groups, each with ``--only``
and a folder of its own (signoff 1.6d). The timing group at 4 jobs::

  PASS  electrical   19 of 19 items passed, 2409 s
  PASS  parasitics   3 of 3 items passed, 2413 s
  PASS  slack        36 of 36 items passed, 2415 s
  PASS  corners      11 of 11 items passed, 2415 s
  PASS  exceptions   3 of 3 items passed, 4962 s
  PASS  clocks       16 of 16 items passed, 4963 s
  PASS  constrained  19 of 19 items passed, 4963 s
  PASS  sdc          23 of 23 items passed, 4964 s

Setup is +18.4 ps in ``func`` at SS (``rsp_ready`` into a response FIFO
entry gate) and hold +10.2 ps at FF (between two registers of station 1), in
both modes. The worst slew is 0.2249 ns against 0.25 ns, at a buffer input.

The logic group at 3 jobs, with placement and goals::

  PASS  lock, size, structure, design, equiv, rtl, coverage, bench (16 of
        16), crossings, placement, gatesim (24 of 24), mutants (2 of 2),
        goals (4 of 4)
  FAIL  levels       0 of 1 items passed, 0 s
          fail emc_bank: no run of its own has judged this GDS; see 'signoff help levels'

The bank's whole run on the rewritten GDS then passed, and ``levels`` alone
passed after it (85 s).

The project's own checks on R32 and bank B19, with the sign-off's parasitics
and, for flat timing, its netlists of this run:

.. list-table::
   :header-rows: 1

   * - check
     - R29
     - R32
   * - ``check-clock`` insertion, skew
     - 717.1 ps, 222.1 ps
     - 679.5 ps, 175.3 ps
   * - ``flat-timing`` setup at SS, hold at FF
     - -44.1 ps, -4.3 ps
     - +4.3 ps (``rsp_ready`` into a response FIFO gate), +5.8 ps (the
       west relay into bank 3), both modes; 368 drivers without parasitics
   * - ``check-slvt``
     - 1.20%
     - 1.22% of 577,718 cells
   * - scan shift, reset X check
     - pass
     - pass (6 of 6 chains)

LVS ran in a group of its own at 4 jobs, then grid, macros, power and
routing at 3 jobs beside B0's layout group::

  PASS  lvs          7 of 7 items passed, 1399 s
  PASS  power        4 of 4 items passed, 1382 s
  PASS  grid         7 of 7 items passed, 1597 s
  PASS  macros       7 of 7 items passed, 2060 s
  ERROR routing      5 of 6 items passed, 2539 s
          error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 115 STEP 2428 ;; see .../routing/tile17-3.log

The routing check's tile was killed for memory while both groups traced
their routing, and the check was run again at 1 job, beside B0's LVS::

  PASS  routing      6 of 6 items passed, 3971 s

The power check gives 701.3 mW with each bank at its own run's 84.19 mW. The
project's mesh check on R32's power per instance reads::

  grid: VDD worst 16.30 mV in the mesh, 13.24 mV at a bank's M5 pins with 1.92 mV in V5, 2.329% of 0.7 V, limit 1.5%
  grid: VSS worst 12.46 mV in the mesh, 11.60 mV at a bank's M5 pins with 1.87 mV in V5, 1.780% of 0.7 V, limit 1.5%

against 2.332% and 1.825% on R29. The command's IR check (about 36 GB) and
DRC (about three hours alone) were not run on R32. The routing check notes
that it holds nets with a non-default rule to the LEF's spacing, so the
spine's double spacing rests on the router alone.
