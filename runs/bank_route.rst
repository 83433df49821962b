Clock tree and routing of the bank
==================================

Runs 11 to 13 of the bank in the table of ``README.rst``.

The bank's netlist is that of RTL commit ``657f8d5``, which is unchanged since,
written by the synthesis target: 43,528 cells, 13,533 flops. Run 11 is the
flow of commit ``e9a1abc`` (the clock tree of ``2942ff2``), run 12 that of
``681ec6f``, which adds a repair on the routed layout, and run 13 that of
``f1744ae``, which mends the repair's port buffers. Each was run with
``make -f flow/flow.mk PNR_THREADS=8 final-emc_bank``, and up to the detailed
route they are the same layout. Floorplan and placement are those of run 9,
and its placed figures repeat exactly (WNS +44.5 ps, 21,671 um², 52.2%). Slacks are at SS for setup and FF for hold, with the
constraints' derates and uncertainty. Latencies are the timer's, midway
between the early and late derates, from the clock port to the register
clock pins at SS.

Clock tree
----------

The tree of run 9 clocked every register 285 to 303 ps after the port,
against the bank's share of 280 ps. Its deepest branch without padding ran
from the root at the middle of the south edge north to the first branch point
in the middle of the bank, back south to one of the eight response data clock
gates, and through three levels of that gate's own tree to its 512
registers, which spread over about 118 x 72 um. The bank has 48 clock gates,
22 of them with 250 to 513 registers each. Every other branch was padded with buffers of
fanout one until it matched the gated branches, so the registers nearest the
port were as late as the furthest gated ones. Each macro's clock pin had a
leaf buffer of its own in the same tree.

The tree builder may now copy and size the clock gates (the gates are freed
for the tree alone, and the builder's option is set in ``tools/pnr.mk``). It
made 80 copies, each among the registers it clocks, and the tree came out
one or two levels shallower. The macros' clock pins are taken off the clock net before the
tree is built. Each is then hung on a buffer of its own, placed beside the
nearest leaf buffer that no gate lies behind and fed from that buffer's
input net, because a macro clock pin loads as much as 40 register pins.

No setting of the tree builder alone met both budgets. Clusters of 20, 40
or 50 sinks, a cluster diameter of 30 um, BUFx24 in the buffer list,
inverters, and a slew target of 50 or 60 ps, with or without the macros on
the tree, put the latest register 287 to 333 ps from the port by the tree
builder's own estimate, and wherever it came under 295 ps the skew was 28
to 35 ps.
Taking the macros off alone gave 273 to 299 ps, and moving the gates to the
middle of their registers before the tree 265 to 296 ps with 31 ps of skew.

The stage prints::

  timing: 6_cts WNS 6.8 ps, TNS 0.0 ps, hold 6.8 ps, area 22365 um2 with macros, utilization 53.8%
  clock: core_clk at ss reaches 13533 registers 247.1 to 268.0 ps after the port, 20.8 ps apart

.. list-table::
   :header-rows: 1

   * - figure after the clock tree stage
     - run 9 (before)
     - run 11 (after)
   * - register latency at SS
     - 284.6 to 302.6 ps
     - 247.1 to 268.0 ps
   * - spread between registers
     - 18.1 ps
     - 20.8 ps
   * - levels of the tree
     - 8 to 10
     - 7 to 8
   * - tree buffers
     - 769
     - 625, and 11 for the macros
   * - clock gates
     - 48
     - 128
   * - setup WNS, hold
     - +5.0 ps, +7.3 ps
     - +6.8 ps, +6.8 ps
   * - hold buffers of the stage
     - 5,859
     - 6,425
   * - utilization
     - 53.7%
     - 53.8%

Routing
-------

Stage ``7_route`` routes the tree's layout globally on M2 to M5 with 25% of
each layer kept back, the clock included, repairs setup with a 10 ps margin
and hold with 5 ps on the global routes' wires, legalizes and routes again
globally. It goes on to the detailed route only if the overflow is at most
3,000 and setup at SS misses by at most 25 ps. Stage ``8_final`` fills the
rows with the fillers of each flavour, checks the wiring, writes
``final.def`` and ``final.v``, then extracts the wires and times both
corners on them::

  route: 7_global overflow 2606, crowded gcells in build/emc_bank/reports/7_global.congestion.rpt
  timing: 7_global WNS -266.1 ps, TNS -9574.5 ps, hold -30.9 ps, area 22365 um2 with macros, utilization 53.8%
  route: 7_repaired overflow 2414, crowded gcells in build/emc_bank/reports/7_repaired.congestion.rpt
  timing: 7_repaired WNS -19.2 ps, TNS -19.2 ps, hold 6.5 ps, area 22702 um2 with macros, utilization 54.6%
  route: detailed route left 0 violations, listed in build/emc_bank/reports/7_route.drc.rpt
  timing: 8_final WNS 42.3 ps, TNS 0.0 ps, hold 6.2 ps, area 22702 um2 with macros, utilization 54.6%

Repair on the global routes added 2,523 hold buffers and resized 4,022 cells.
One endpoint was left at -19.2 ps, the write data of the east pair's
momentum macro from the write-back engine's beat pointer, across the bank. Further
rounds of repair and global routing were tried and did not converge: they
left -32.5 and -29.8 ps, each time on another path into the east pair's write
data, and the overflow rose to 2,553 and 4,566. The flow makes one round. Of
the 2,414 of overflow, 1,976 is vertical, on M3 and M5, as in run 9. The detailed router closed it with no violation in 237 s on 8
threads, and setup gained 61.5 ps from the global routes to the extracted
wires.

On the extracted wires the registers lie 231.1 to 265.9 ps from the port at
SS, 34.8 ps apart, and 153.2 to 180.7 ps at FF. The tree builder had
allowed 19 ps for what routing adds to its 19.7 ps. The macros are clocked
221 to 247 ps after the port early and 262 to 290 ps late, the east pair
latest, because the nearest ungated leaf buffer stands 56 to 67 um from its
clock pins.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9g (trial, before)
     - run 11 (after)
   * - overflow under the detailed route
     - 2,232
     - 2,414
   * - setup WNS on global routes
     - -260.4 ps, no repair
     - -19.2 ps after repair
   * - detailed route violations
     - 0
     - 0
   * - setup WNS, TNS on extracted wires
     - not extracted
     - +42.3 ps, 0
   * - hold WNS on extracted wires
     - not extracted
     - +6.2 ps
   * - area with macros, utilization
     - 22,317 um², 53.7%
     - 22,702 um², 54.6%

Repair on the routed layout
---------------------------

The sign-off run on run 11 (``bank_signoff.rst``) found 47 pins over the
0.25 ns slew limit at SS, worst 0.333 ns, and 7 ports that met logic with no
buffer. Repair at the global route had kept no slew margin. A slew repair
there with a margin of 20% added 450 buffers, and in both trials with it
the overflow after the repair rose from 2,414 to over 6,000 (6,047 and
8,439). A trial with another hang of the macro clocks and no slew repair
also ended at 7,234, after the setup repair had resized 6,336 cells, so the
route after repair is sensitive to small changes. The flow's limit stopped
each of these routes. Buffering every port with the router's own command
put 644 buffers along the pin edges.

Runs 12 and 13 therefore keep run 11's route and repair in a stage of their own,
``7_eco``, on the extracted wires. It buffers the ports whose nets meet
gates other than buffers, inverters and registers (8 ports), repairs slew
and load with a margin of 10% inside an incremental route, routes the
changed nets in detail and extracts again, up to three rounds. Setup and
hold are repaired there only where they miss, because a hold repair in a
trial of this stage added 1,750 buffers, some on the east pair's write
data, and took the setup to -104 ps.

Run 12 moved each buffered port to a new net. The netlist names a net
after its port, so the port's old and new nets merged there, and the
sign-off run on run 12 found 8 port nets with drivers that could fight, 7
buffer inputs undriven and a loop through ``ev_miss`` (``bank_signoff.rst``). Run 13 keeps each port on
its own net and moves the cells behind the buffer::

  route: 7_extracted has 79 pins over their slew limit
  route: 8 ports buffered: cfg_eta[15], cfg_eta[29], cfg_pair_slot, cfg_pair_valid, ev_miss, flush_start, gb_valid, rsp_credit
  route: 7_eco_1 has 43 pins over their slew limit
  timing: 7_eco_2 WNS -3.4 ps, TNS -3.4 ps, hold 3.3 ps, area 22712 um2 with macros, utilization 54.7%
  route: 7_eco_2 has 20 pins over their slew limit
  route: 7_eco_3 has 12 pins over their slew limit
  route: detailed route of 7_eco left 0 violations, listed in build/emc_bank/reports/7_eco.drc.rpt
  timing: 8_final WNS 12.7 ps, TNS 0.0 ps, hold 3.3 ps, area 22713 um2 with macros, utilization 54.7%

The three rounds of run 13 added 153 buffers and resized 176 cells, the
last 17 of them for setup, which the second round had left at -3.4 ps. Each
round left fewer slews, but not none. The 12 that remain are at the inputs
of the repair's own buffers. Their nets join cells about 20 um apart on
either side of the two tag macros (x 75.6 to 87.8 um), which stand 2.4 um
above the macro row, and on their routed wires the slew reaches 0.41 ns at
SS by the flow's timer. Run 12 ended with the same count.

.. list-table::
   :header-rows: 1

   * - figure on extracted wires
     - run 11
     - run 13
   * - pins over the slew limit by the flow's timer, SS and FF
     - 79
     - 12
   * - ports meeting logic
     - 8
     - 0
   * - setup WNS at SS, TNS
     - +42.3 ps, 0
     - +12.7 ps, 0
   * - hold WNS at FF
     - +6.2 ps
     - +3.3 ps
   * - register latency at SS, spread
     - 231.1 to 265.9 ps, 34.8 ps
     - 231.1 to 268.1 ps, 37.0 ps
   * - router violations
     - 0
     - 0
   * - area with macros, utilization
     - 22,702 um², 54.6%
     - 22,713 um², 54.7%

Final products
--------------

``build/emc_bank/`` holds ``final.def``, ``final.v`` (taps and fillers left
out), ``final.spef`` and ``final.gds``. The kit has one set of extraction
rules, so one SPEF serves every corner. The rows of run 13 hold 509,568
fillers. The
GDS is merged by ``scripts/write_gds.py`` from the DEF and the kit's cell
layouts, with every LEF named by its full path. The kit has no layout for
its three memory macros (``fakeram_256x128``, ``fakeram_32x46`` and
``fakeram7_64x256``), which stay empty cells. The bank's LEF and its SS, TT
and FF views are written from the final database, the views on the extracted
wires with one corner loaded in each session.

.. image:: ../doc/emc_bank_routed.png

What remains
------------

Twelve pins stay over the slew limit in run 13, beside the tag macros,
and were not mended. The spread of the registers' clock arrival grew from
20.8 ps at the tree to 37.0 ps on the extracted wires, over the 25 ps of
the bank's skew share if that share is read as the spread over all
registers. Hold is met by 3.3 ps, less than the 4 to 6 ps by which flat
timing can read hold inside a block worse than the block alone. The flow's
own checks end at the router's rules and the wiring, and DRC, LVS, power and
drop are left to the sign-off runs (``bank_signoff.rst``).
