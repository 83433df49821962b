Sign-off of the bank
====================

The first whole sign-off runs of the routed bank, ``signoff run
signoff/emc_bank.toml -j 4``. Each figure below is from the run's
``report.json`` and names the run of the flow whose layout it judged.

First run, on run 11
--------------------

The run judged the layout of run 11 (flow commit ``e9a1abc``, RTL
``657f8d5``) and took 75 minutes. Its verdict was SIGNOFF FAIL with 8 checks
passed. Every check that failed did so only on the pending list: the
checks below passed all their own items and failed on a row of
``signoff/pending`` under which nothing failed any more.

  coverage, equiv, rtl, crossings, placement, macros, grid, routing,
  antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks

The figures of the layout::

  setup_slack_func_SS_ns=0.049659 hold_slack_func_FF_ns=0.005935
  clock_latency_ns=0.246313 clock_skew_ns=0.039501 port_skew_ns=0.014116 clock_slew_ps=30.883
  placed_cells=59059 cell_area_um2=9687.6 utilisation_pct=54.64 router_violations=0
  wire_length_um=747443.8 vias=696481 drc_violations=0 drc_stock_markers=29109
  power_mw=83.58 macro_power_mw=69.17 ir_drop_pct=0.935

The DRC deck ran on 92 of the die's 456 windows and found nothing outside
the 9 rules that stock blocks also break. LVS traced the GDS's metal to
every pin, the three memory macros as black boxes with their LEF pins.
The equivalence check held the routed netlist, with its copies of the
clock gates, to the synthesized one with ``scan_en`` at 0. The check
against the RTL proved all but 262 of its 42,675 compare points, the tag
macros' address pins, which rest on 20,000 random cycles.

Four checks were open or failed on their own items:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - electrical
     - 47 pins over the 0.25 ns slew limit at SS, worst 0.333 ns at
       ``_50441_/B1``; 8 at TT, 3 at FF
     - no slew repair after routing
   * - electrical
     - 7 ports meet logic with no buffer (``cfg_eta[15]``,
       ``cfg_eta[29]``, ``cfg_pair_slot``, ``cfg_pair_valid``,
       ``flush_start`` and 2 more)
     - repair buffers most ports but not these
   * - structure
     - 3 unread inputs: ``b_resp[0]``, ``r_resp[0]``, ``gb_last``
     - by design, not yet listed under ``[[allow]]``
   * - gatesim
     - 0 of 22 runs pass, synthesized and final netlist alike
     - the top's ``select_copies`` assertion in ``emc_rsp_merge`` fails at
       1 ns in every test with the bank as a netlist
   * - record
     - no row for ``emc_bank``
     - ``runs/signoff.csv`` has no row yet

The slews and the ports were then repaired in the flow's new stage
``7_eco`` (``bank_route.rst``), and the three inputs listed under
``[[allow]]`` with their reason.

Second run, on run 12
---------------------

The run judged run 12 (flow commit ``681ec6f``) and was stopped after 12
minutes, once the structure and equivalence checks had shown that the
buffered ports' nets had merged with the ports' old nets in the netlist::

  OPEN  structure    4 of 7 items passed, 72 s
        fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (port_buffer_4)
        fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": cfg_eta[15], cfg_eta[29], cfg_pair_slot, cfg_pair_valid, ev_miss and 3 more
  OPEN  equiv        3 of 7 items passed, 409 s
        fail outputs: 1 of 591 outputs differ from the synthesised netlist: ev_miss

Run 13 keeps each port on its own net. The structure check alone, run on
run 13 before the third whole run, passed all of its own items.

Third run, on run 13
--------------------

The run judged run 13 (flow commit ``f1744ae``, configuration of
``6dcd438``) and took 64 minutes. Its verdict was SIGNOFF FAIL with 8 checks
passed. As in the first run, 18 checks passed all their own items and
failed only on a pending row under which nothing fails any more, now
structure and equiv among them::

  setup_slack_func_SS_ns=0.026338 hold_slack_func_FF_ns=0.00339
  clock_latency_ns=0.246358 clock_skew_ns=0.041947 port_skew_ns=0.014109 clock_slew_ps=30.847
  placed_cells=59220 cell_area_um2=9698.4 utilisation_pct=54.67 router_violations=0
  wire_length_um=746937 vias=701321 drc_violations=0 drc_stock_markers=29048
  power_mw=83.60 macro_power_mw=69.17 ir_drop_pct=0.935

Three checks stay open on their own items:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - electrical
     - 8 pins over the 0.25 ns slew limit at SS, worst 0.380 ns at
       ``load_slew24489/A``; 5 at TT, 4 at FF
     - nets of the slew repair's own buffers across the tag macros, which
       the three rounds of ``7_eco`` did not mend
   * - gatesim
     - 0 of 22 runs pass, synthesized and final netlist alike
     - the top's ``select_copies`` assertion in ``emc_rsp_merge`` fails at
       1 ns in every test with the bank as a netlist
   * - record
     - no row for ``emc_bank``
     - ``runs/signoff.csv`` has no row yet

The port buffers and the unread inputs pass. The sign-off setup slack
(+26.3 ps) is 13.6 ps better than the flow's own on the same extraction
rules, and hold (+3.4 ps) agrees within 0.1 ps. The DRC deck ran on 92 of
456 windows, so the rest of the die is unchecked by it, and the three
memory macros, which have no layout in the kit, are black boxes in DRC and
LVS. The timing views of the macros are typical only, so paths through them
are estimates.

Fourth run, on run 14
---------------------

The run judged run 14 (``bank_slew.rst``), rebuilt from a clean build folder
at commit ``388faac`` with ``make final-emc_bank abstract-emc_bank`` at the
flow's 4 threads. The rebuild reproduced run 14 exactly: 2,414 of overflow
after the route stage's repair, 79 pins over the slew limit on the first
extraction and none after four rounds of ``7_eco``, and a final stage at
+14.0 ps and +3.3 ps. The run was made with ``--record`` and took 91
minutes. Its verdict was SIGNOFF FAIL with 27 checks passed::

  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row emc_*:record: remove the row
          note: 17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL emc_bank (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every check but record passed all its items, with nothing left under a
pending row: lock, size, structure, design, crossings, grid, lvs, equiv,
placement, coverage, bench, parasitics, slack, corners, rtl, power,
routing, macros, ir, gatesim, exceptions, constrained, clocks, sdc, drc,
mutants and electrical. The figures of the layout::

  setup_slack_func_SS_ns=0.029215 hold_slack_func_FF_ns=0.003334
  setup_slack_func_TT_ns=0.153886 setup_slack_func_FF_ns=0.220487 hold_slack_func_SS_ns=0.025464
  clock_latency_ns=0.246359 clock_skew_ns=0.041061 port_skew_ns=0.014082 clock_slew_ps=30.847
  placed_cells=59249 cell_area_um2=9701.2 utilisation_pct=54.68 router_violations=0
  wire_length_um=746450 vias=700759 drc_violations=0 drc_stock_markers=29027
  power_mw=83.60 macro_power_mw=69.17 ir_drop_pct=0.935
  lines_percent=99.3 branches_percent=97.8 mutants_percent=93.3 control_mutants_percent=85.0

The gate-level runs, which stopped at a property in the first cycles on run
13, now pass 22 of 22, with the properties held off until their unit has
seen a reset. The equivalence check proved the netlist with run 14's
buffers. The rtl check rests 263 of its 42,675 compare points, the tag
macros' address pins, on 20,000 random cycles and not on a proof. The
mutants check leaves survivors 8, 19, 97, 101 and 105, within its bars. The
DRC deck ran on 92 of 456 windows and found 29,027 markers in 9 rules that
stock blocks also break.

The one failure is the pending row of the record, which named both levels
until the bank had a row in ``runs/signoff.csv``. The run wrote that row,
and the pending row now names the top alone.

Fifth run, on run 14
--------------------

The same layout was judged again at commit ``3c09cd2``, whose pending list
holds no row for the bank, with ``signoff run signoff/emc_bank.toml -j 4``
and no other option. The run took 99 minutes::

  PASS  record       19 of 19 items passed, 0 s
  figures: bench_lookup_row_cycles=4 bench_grad_row_cycles=4 bench_cycles=5616 bench_hit_latency_cycles=13 synth_cells=43517 die_area_um2=42439 core_area_um2=41545 cell_area_um2=9701.2 wire_length_um=7.4645e+05 power_mw=83.603 period_ns=1 setup_slack_ns=0.029215 hold_slack_ns=0.003334 timed_endpoints=58298 exceptions=6 excepted_endpoints=16 max_delays_ns=10
  SIGNOFF PASS emc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every figure repeated that of the fourth run. The bank is signed off on the
layout of run 14, built by the flow of that commit. The notes that the run
prints still hold and are not judged by it: the macro timing views are
typical only, so paths through them and the power and IR drop figures are
estimates; the DRC deck covered 92 of 456 windows; the three memory macros
are black boxes in DRC and LVS; 263 compare points of the rtl check rest on
random cycles; and the equivalence checks compare with ``scan_en`` at 0.

Sixth run, on run 15
--------------------

Run 15 is the bank of the wider outline (``outline_bank.rst``), with the
repair stage of commit ``8871279``. It was judged at commit ``a40f011``,
whose bank flow is that of the present outline, with ``signoff run
signoff/emc_bank.toml -j 4 --record``, and took 77 minutes::

  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS emc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures of the layout::

  setup_slack_func_SS_ns=0.048097 hold_slack_func_FF_ns=0.002215 hold_slack_shift_FF_ns=0.000637
  setup_slack_func_TT_ns=0.162379 setup_slack_func_FF_ns=0.221483 hold_slack_func_SS_ns=0.019839
  clock_latency_ns=0.249184 clock_skew_ns=0.045835 port_skew_ns=0.025594 clock_slew_ps=31.768
  placed_cells=58538 cell_area_um2=9708.5 utilisation_pct=54.72 router_violations=0
  wire_length_um=761398 vias=712991 drc_violations=0 drc_stock_markers=27667
  power_mw=84.01 macro_power_mw=69.17 ir_drop_pct=0.935
  lines_percent=99.3 branches_percent=97.8 mutants_percent=93.3 control_mutants_percent=85.0

Against run 14, setup at SS gains 18.9 ps and the die is 196.99 x 215.19 um
instead of 180.25 x 235.44 um. Hold in the shift mode at FF is +0.6 ps, the
least margin of any figure, so a small change of the layout can turn it. The
record check wrote the figures of run 15 into ``runs/signoff.csv`` and
compared nothing, so a run without ``--record`` is needed to see it pass.
The DRC deck ran on 88 of 440 windows and found 27,667 markers in 10 rules
that stock blocks also break. The rtl check rests 260 of 42,675 compare
points on random cycles. The notes of the fifth run hold here too.
