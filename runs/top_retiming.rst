Top retiming after run 9
========================

Run 10 in the table of ``README.rst``.

Run 9 placed the top of RTL commit ``2a3a20b`` at -399.6 ps on ``core_clk``.
Its worst paths went from a station to the west response merge (-400 ps),
from the west merge to the east merge (-300 ps), to the ``rsp_data`` outputs
(-210 ps), and from the relay to ``u_bank_7`` (-185 ps). Two RTL changes
followed, each measured on three placement seeds in a build folder of its own
with the flow of that time:

* The request path was split. The near relay drives banks 0 to 4 directly,
  and a far relay feeds a station above each of banks 5 to 7, which registers
  the request fields next to the bank's pins (``1b12edc``).
* The response merge became three stages (banks 0 to 3, 4 and 5, 6 and 7),
  each writing straight into the queue of the next, and the east stage into
  the output FIFO in the north-east corner (``98860c6``).

The same netlist moved by 100 to 300 ps between placement seeds, more than
most single changes, so only the two together are counted as a gain.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells at synthesis
     - synthesis slack
     - placed WNS, seeds 1, 2, 3
   * - ``ee6f128``
     - 38,879
     - +33 ps
     - -391, -551, -466 ps
   * - ``1b12edc``
     - 39,221
     - -21 ps
     - -441, -732, -541 ps
   * - ``98860c6``
     - 39,901
     - +35 ps
     - -298, -367, -245 ps

The flow as committed placed ``98860c6`` at -261.4 ps (seed 1), TNS
-27.7 ns, against -399.6 ps and -20.5 ns for run 9: fewer paths fail by
much, more by a little. The worst paths that remain:

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - cause
   * - west merge into the middle queue (307 endpoints)
     - -261 ps
     - the station's read select fans out (about 250 ps), then about 300 um
   * - ``lookup_pin_index`` to ``req_ready_q``
     - -261 ps
     - the input stage's control placed at x = 900 um, its pins at 315 to
       790 um
   * - near relay to bank 0
     - -251 to -106 ps
     - the relay placed at x = 960 um
   * - bank ``aw_valid`` to the AXI merge
     - -205 ps
     -
   * - ``regs.flush_request``
     - -190 ps
     - the register block split between x = 140 and 960 um

Global placement is driven by wire length at a density of 0.6, spills the
top's logic into the channels and lets registers float along their paths. A
trial with a timing-driven first placement gave -113 and -209 ps on the same
netlist, and placement regions for the input stage, the near relay and the
register block are the next step. The output FIFO's head registers lie
between x = 1,179 and 1,500 um, so the B0 requirement that they sit within
about 100 um of the response pins is not met yet. The response pins
themselves meet their budget in every run.

Timing-driven placement (run 11)
--------------------------------

Run 11 placed the same netlist (RTL ``98860c6``, 39,901 cells) with two
changes to the flow. The first global placement is timing-driven, so the
input stage, the near relay and the register block no longer settle where
wire length alone puts them. After legalization, repair runs a second time,
because the legalizer moves repair's buffers out of the crowded bands and
lengthens the paths they had mended.

The slack still depends strongly on the seed. Five seeds were placed, each in
a build folder of its own with the flow as committed but for the seed:

.. list-table::
   :header-rows: 1

   * - seed
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - 1
     - -226.4
     - -6,687
     - ``u_ring_node.wdata`` to ``u_regs.ring_status`` (ring to core, bound
       by one core period)
   * - 2
     - -157.5
     - -4,145
     - ``u_relay_near.gb_valid[0]`` at x = 898 um to ``u_bank_0``
   * - 3
     - -5.4
     - -26.5
     - ``u_relay_near.data_n`` to ``u_bank_4/cfg_beta``
   * - 4
     - -137.0
     - -1,040
     - not read
   * - 5
     - failed
     - 
     - the scan stitch left 71 flops off chain 4 and 5, so their scan inputs
       were unconstrained and the stage stopped (see below)

With wire-length placement, three seeds of the same netlist gave -245 to
-367 ps (table above). The flow now uses seed 3, which the flow as committed
reproduces exactly::

  timing: 5_place WNS -5.4 ps, TNS -26.5 ps, hold -9.2 ps, area 353557 um2 with macros, utilization 89.6%

The spread of 220 ps between seeds means that the margin is not robust: a
small change of the netlist can move the worst path by as much. The paths
that fail on the other seeds are the same kinds as before (the near relay
placed east of its banks, the ring node's crossing into the register block,
the AXI merges' returns to bank 0), so placement regions for the relays and
the register block remain the fix. Two trials of such regions were made and
not kept. Regions that cover the bands keep every other cell out of them,
and the stations, which need about 100 um of the north band each, were
pushed up to 1,000 um away (-4,204 ps). Regions in the channels between the
banks (12 um wide) put the relays 100 to 200 um below the bank pins they
drive (-1,779 ps).

In run 11 with seed 5 the scan stitch put 22,628 and 193 flops on chains 4
and 5, against 22,698 and 194 with every other seed, out of 22,892 swapped.
The flow stopped at the check of the constraints, on 71 scan inputs with no
timing, so no broken chain left the stage. The timing-driven placement had
sized 71 scan flops up to ``SDFHx4``, which is not in the list of scan masters
that the stitch looks for, so they were left off the chains. The top's flow
now stitches every size of the scan flop; run 12, on the routed bank's views,
met the same fault with seed 3 and stitched 22,698 and 194 flops once it was
mended.

Repair margin (run 13)
----------------------

The bank's views were written again from its routed layout of bank run 13,
whose ports gained buffers. On them the flow as committed placed the top at
-62.1 ps, TNS -442 ps, with seed 3. The worst endpoints were one bit of the
middle queue, fed from station 0's read select across about 860 um, which
repair had mended to zero and legalization had lengthened again. With repair
aiming 10 ps past the clock, the same run placed at -14.7 ps, TNS -14.7 ps,
a single endpoint. The flow now keeps that margin. Only this one setting was
tried::

  timing: 5_place WNS -62.1 ps, TNS -442.0 ps, hold -8.5 ps, area 353563 um2 with macros, utilization 89.6%
  timing: 5_place WNS -14.7 ps, TNS -14.7 ps, hold -8.5 ps, area 353493 um2 with macros, utilization 89.6%
