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
