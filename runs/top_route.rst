First routed layout of the top
==============================

These runs took the top of RTL ``89ae533`` on the views of bank run 15 past
its route stage, to a routed and extracted layout and its GDS. Run D1 went on
from the placement and clock tree of run R13a (``top_relays.rst``), run S1
from its placement. Both were made in build folders of their own, D1 with 8
threads and S1 with 6 from the clock tree on. Run R18 is the flow of commit
``9841cab`` in the build folder of this repository, at 4 threads, and gave
the same figures as S1 at every stage.

The route stage's limits
------------------------

Run R13a stopped after repair on the global routes at 4,035 of overflow
against a limit of 3,000, and at -41.2 ps against a floor of -25 ps. Both
limits were the bank's, set from the bank's trial routes. The router's report
of that route said that every gcell edge over its derated capacity still had
tracks free beyond the quarter of each layer kept back, and that 0.2% of the
die was over what detailed routing can fill. Run D1 routed the repaired
global routes in detail with the gate skipped:

::

  route: 7_repaired overflow 4035, crowded gcells in build/emc_top/reports/7_repaired.congestion.rpt
  timing: 7_repaired WNS -41.2 ps, TNS -215.5 ps, hold -12.1 ps, area 359894 um2 with macros, utilization 77.2%
  route: detailed route left 0 violations, listed in build/emc_top/reports/7_route.drc.rpt

The router's count fell from 12,104 after its first round to 3,293, 1,798,
891, 676, 63 and 1, and reached 0 in the ninth of 12 rounds, in about nine
minutes at 8 threads. On the extracted wires setup missed by 30.1 ps at three endpoints
and hold by 14.5 ps, and one round of repair on the routed layout met both:

::

  timing: 7_extracted WNS -30.1 ps, TNS -49.4 ps, hold -14.5 ps, area 359894 um2 with macros, utilization 77.2%
  timing: 7_eco_1 WNS 3.4 ps, TNS 0.0 ps, hold 2.1 ps, area 360316 um2 with macros, utilization 77.3%

The route stage now goes on from up to 6,000 of overflow and -100 ps, the two
runs' figures with some room, and the top has a repair stage on its routed
layout like the bank's (``flow/emc_top/eco.tcl``). It extracts the wires,
repairs slew, load, setup and hold where they miss, routes the changed nets
and extracts again, for up to three rounds.

The wiring check of the final stage then failed D1 on one net. The router
had drawn the output of the clock leaf buffer ``clkbuf_leaf_190_core_clk``
to two points of its M1 pin and joined the two again on M3, a ring through
the pin, and drew it the same way in each of four routes after its wire was
removed. A ring joins what the pin already joins and makes neither an open
nor a short, so the stages now fail on every other fault of the wiring check
and list the nets with a ring. Runs S1 and R18 have none.

Hold buffers on the scan chains
-------------------------------

Hold repair put 43,762 buffers into the top of D1, against its 44,471 cells
from synthesis. Of these, 14,125 were in place after the clock tree, 38,270
after the route stage, whose global routes gave -100.4 ps of hold before
repair, and the rest came from the repair on the routed layout. The buffers were counted by the pin that each chain
of them ends on:

.. list-table::
   :header-rows: 1

   * - endpoint
     - D1 after repair on the routed layout
     - S1 and R18
   * - scan inputs (``SI``)
     - 22,752
     - 1,501
   * - data inputs (``D``)
     - 11,580
     - 14,798
   * - other pins or none found
     - 9,430
     - 10,405
   * - all hold buffers
     - 43,762
     - 26,704
   * - cells of the top, taps and fillers aside
     - 127,116
     - 109,919

The chains were stitched after the first global placement, by nearest
neighbour, before the tree existed. Two neighbours on a chain then often sat
on different branches of a tree 668 to 687 ps deep at SS, and a hold check
between them carries the derates over every branch that they do not share.
Their shift paths, a few microns of wire from one flop's output to the next
one's scan input, then missed hold at FF. Among the data
inputs, most of the buffers are on the input pins of the input stage and the
AXI port (2,494 and 2,100 in D1), whose minimum input delay is 0.

The clock stage now stitches each chain again after the tree is built, with
the flops of one clock leaf net next to each other. The leaf nets are taken
in nearest neighbour order from the chain's ``scan_in`` pin, and the flops of
each leaf from where the last one ended. Chain 4 runs through 1,143 leaf nets
and chain 5 through 19, and 57 buffers that had driven only scan inputs were
removed. Each chain keeps its flops and its clock.

.. list-table::
   :header-rows: 1

   * - figure
     - D1 (flow ``43c1af7``)
     - S1, R18 (flow ``9841cab``)
   * - after the tree: WNS, hold, hold buffers added
     - +5.6 ps, +5.3 ps, 14,068
     - +9.0 ps, +7.1 ps, 7,900
   * - global route: overflow, WNS, hold
     - 6,678, -192.4 ps, -100.4 ps
     - 4,254, -267.5 ps, -117.4 ps
   * - after repair: overflow, WNS, TNS, hold
     - 4,035, -41.2 ps, -215.5 ps, -12.1 ps
     - 5,421, -89.5 ps, -1,170.8 ps, -8.1 ps
   * - rounds of detailed routing, violations left
     - 12, 0
     - 10, 0
   * - extracted: WNS, TNS, hold
     - -30.1 ps, -49.4 ps, -14.5 ps
     - -40.7 ps, -293.1 ps, -17.7 ps
   * - after repair on the routed layout: WNS, hold, pins over limits
     - +3.4 ps, +2.1 ps, 0
     - +6.5 ps, +0.6 ps, 0
   * - area with macros, utilization
     - 360,316 um², 77.3%
     - 358,609 um², 76.9%

The worst paths of S1 on the global routes after repair run from the input
stage's valid registers to the clock gate enables of the middle relay's
bank 2 and 3 copies (-89.5 and -72.5 ps) and from ``rsp_ready`` to the
enables of the output FIFO's entry gates (-85.5 ps). They are the same
families as in R13a and move with the placement of the hold buffers, as the
worst paths moved with the seed in ``top_relays.rst``. After repair on the
routed layout the worst path is again ``rsp_ready`` to the output FIFO's
entry gate 2, at +6.5 ps.

What this leaves
----------------

The overflow of S1 before detailed routing is higher than that of D1 though
the layout has 17,000 fewer cells. Both routes closed, so the cause was not
looked for. The remaining hold buffers sit mostly behind the input pins and
on the banks' outputs into the stations and AXI merges, whose hold checks
carry the derates over the spine and the register tree, which share only
the buffers at the clock pin. The sign-off figures of R18 are in
``top_signoff.rst``.
