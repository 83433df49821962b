Bank of the new outline through its route stage
================================================

The bank of 196.99 x 215.19 um, whose width gives the top's strip its 6:1
with bands of 34.56 and 30.24 um, now passes its route stage. Its macro row
stands against the west edge of the core, and the 16.74 um of spare width
lies east of the row, under the gradient queue, with no rows in it. The
global route after repair ends with 2,237 of overflow and +11.9 ps of setup
at SS, and the detailed router leaves no violation.

How the runs were made
----------------------

Every run used the synthesis target's netlist of RTL ``657f8d5`` (43,528
cells, 13,533 flops), which was not synthesized again, and was made with
``make -o build/synth/emc_bank/synth.v route-emc_bank`` at 4 threads and
placement seed 1. The failed run is that of the outline runs, with the flow
of commit ``382c4a5`` on branch ``outline``. Runs A, B and C differ from it
only in the floorplan, as described below, and the kept run, with the flow
of commit ``2a6e747``, repeats run B exactly. Trial routes were made with
the bank's trial route script on the placed layout of each run. Slacks are
at SS for setup and FF for hold, on the global routes' wires.

The failed route
----------------

The route stage of the outline runs stopped at its overflow limit::

  route: 7_global overflow 4861
  timing: 7_global WNS -956.4 ps, TNS -25066.9 ps, hold -42.9 ps, area 22287 um2 with macros, utilization 53.7%
  route: 7_repaired overflow 23728
  timing: 7_repaired WNS -130.2 ps, TNS -1487.8 ps, hold -91.4 ps, area 23049 um2 with macros, utilization 55.5%
  stage: FAIL global route overflow 23728 is over 3000

Two things went wrong, one in placement and one at the north end of
pair 3's channel.

The spare width west of the row had rows, which joined the north and south
parts round the west end of the row. The placer used that path to move the
tag pipeline and the slot table into the south part and the west strip, and
put both lanes into the north part, which is 10 um lower than on the
previous outline. In every other floorplan tried so far the lanes stood in
the south part, beside the response buffer and the write-back engine that
read the same macros, and the tables stood in the north part beside the tag
macros. The table gives the median height of each group's flops (the macro
row spans y = 75.6 to 159.6 um on this outline).

.. list-table::
   :header-rows: 1

   * - floorplan
     - lane 0
     - lane 1
     - tag pipeline
   * - previous outline, as run 9
     - 65 um
     - 58 um
     - 198 um
   * - spare width west, with rows (failed run)
     - 176 um
     - 174 um
     - 34 um
   * - spare width west, kept free (run A)
     - 54 um
     - 48 um
     - 182 um
   * - spare width east, kept free (run B, kept)
     - 58 um
     - 47 um
     - 185 um

With the lanes in the north part, their write data and selects run along
the north edge of the row to the write multiplexers of all four pairs. The
worst path starts at lane 0's ``pending_head`` at x = 34 um, and its select
is passed east by inverters at x = 86, 132, 143 and 152 um to a multiplexer
of ``u_macros.g_macro[3].u_momentum`` at x = 155 um. The clock tree stage
had padded that path for hold with six ``BUFx2`` buffers. On the global
route the multiplexer drove 33 fF at a slew of 542 ps, and four of the
buffers drove 22 to 31 fF each.

The padding comes from the second fault. Each data macro has its clock,
address, enable and write enable pins at the north end of its pin edge
(the clock pin 0.4 um below the top of the macro). With the row at the
east edge, the gradient queue covered the north end of pair 3's channel,
2.16 um above the row. No register stood near pair 3's clock pins, so both
macros were hung on a leaf buffer 72 and 83 um away, and ``M3`` became the
latest sink of the tree, 369 ps after the port at the late derate. The write
data of pair 3 then missed hold by up to 68.6 ps at the clock tree stage,
and the hold buffers added for it could stand only in the gap under the
queue or at the queue's west edge.

Repair on the global routes took the setup from -956.4 ps to -23.3 ps by
removing 1,050 buffers, adding 3,422 and resizing 10,592 cells. Hold repair,
within and after the setup repair, added 5,395 buffers and stopped once at
its buffer limit. The second global route overflowed by 23,728, with the
worst gcell at 308% of what detailed routing can fill at (92.3, 161.9) um,
where the west pins of the tag macros meet the north end of pair 1's
channel.

Changes
-------

Run A kept the spare width at the west edge but took its rows away and
blocked it for placement, as the pair channels are. The lanes went back to
the south part and the global route fell to 1,326 of overflow. Pair 3 still
stood under the queue. On the global route the clock of ``M3`` arrived
169 ps after that of the launching register, and a write path into it
missed by 551.2 ps through hold buffers and inverters that drove 25 to
38 fF at slews up to 524 ps. Repair added 1,997 buffers and resized 6,282
cells. The clock of ``M3`` then arrived at 324.7 ps instead of 491.9 ps, the
hold buffers on its write data kept setup at -511.7 ps, and the stage
stopped at 8,817.

The kept floorplan (run B) places the row from the west edge of the core,
as on the previous outline, and leaves the spare width east of it, free of
cells. The queue now stands over ``M3`` and the empty spare width, and the
north end of pair 3's channel opens into the north part west of the queue.
Both macros of pair 3 hang on a leaf buffer 52 and 63 um away, and the
registers are clocked 243.4 to 266.9 ps after the port. The stages print::

  floorplan: spare width east of the row, 16.742 um, kept free of cells, 312 row pieces removed
  timing: 5_place WNS 56.8 ps, TNS 0.0 ps, hold -0.1 ps, area 21677 um2 with macros, utilization 52.2%
  timing: 6_cts WNS 12.1 ps, TNS 0.0 ps, hold 6.9 ps, area 22336 um2 with macros, utilization 53.8%
  route: 7_global overflow 1986, crowded gcells in build/emc_bank/reports/7_global.congestion.rpt
  timing: 7_global WNS -170.8 ps, TNS -9060.7 ps, hold -40.5 ps, area 22336 um2 with macros, utilization 53.8%
  route: 7_repaired overflow 2237, crowded gcells in build/emc_bank/reports/7_repaired.congestion.rpt
  timing: 7_repaired WNS 11.9 ps, TNS 0.0 ps, hold -0.4 ps, area 22698 um2 with macros, utilization 54.7%
  route: global route fit for detailed routing, overflow 2237 of at most 3000, WNS 11.9 ps
  route: detailed route left 0 violations, listed in build/emc_bank/reports/7_route.drc.rpt

Repair on the global routes only resized cells (3,993) and added 2,698 hold
buffers, as on the previous outline. The worst path on the global route runs
from lane 0's ``pending_head`` to pair 0 at the far end of the row. Of the
2,237 of overflow after repair, about 2,000 lie at the south ends of the
channels of pairs 1 and 2, where the previous outline had its overflow too,
and the north part holds 30.

Run C is the control. It places the row from the west edge but leaves the
rows in the spare width, which is the east place of the outline runs. The
lanes filled the rows under the queue (lane 0 up to x = 188 um), the
global route overflowed by 4,482 with 1,807 of it between x = 160 and
180 um along the queue's west edge, and the stage stopped at 7,192. The
keep-out is therefore needed as well as the place of the row.

The row's offset of 10 um north of the middle was kept, and no other offset
was tried. The overflow that is left lies at the south ends of the
channels, so a lower row would take height from the part that needs it. A
higher row would lift the queue into the 5.3 um above it, where the wires
of the gradient pins run. Placement density, the channels, the pins and
every macro's orientation are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - previous outline, runs 9 and 11
     - failed run
     - run A
     - run C
     - run B, kept
   * - row, spare width
     - whole core
     - east edge, rows west
     - east edge, free west
     - west edge, rows east
     - west edge, free east
   * - placed WNS, utilization
     - +44.5 ps, 52.2%
     - +41.2 ps, 52.5%
     - +43.0 ps, 52.4%
     - +31.8 ps, 52.2%
     - +56.8 ps, 52.2%
   * - trial route overflow, WNS
     - 2,422, -189.4 ps
     - 2,287, -143.0 ps
     - 1,213, -272.9 ps
     - 3,824, -497.4 ps
     - 2,157, -145.3 ps
   * - clock tree stage WNS, hold
     - +6.8 ps, +6.8 ps
     - +22.8 ps, +0.5 ps
     - +3.4 ps, +5.1 ps
     - +8.9 ps, +4.6 ps
     - +12.1 ps, +6.9 ps
   * - ``M3``'s clock pin to its leaf buffer
     - 67.2 um
     - 83.1 um
     - 80.8 um
     - 51.7 um
     - 63.3 um
   * - global route overflow
     - 2,606
     - 4,861
     - 1,326
     - 4,482
     - 1,986
   * - WNS, hold on the global route
     - -266.1 ps, -30.9 ps
     - -956.4 ps, -42.9 ps
     - -551.2 ps, -156.4 ps
     - -662.2 ps, -50.9 ps
     - -170.8 ps, -40.5 ps
   * - overflow after repair
     - 2,414
     - 23,728
     - 8,817
     - 7,192
     - 2,237
   * - WNS, hold after repair
     - -19.2 ps, +6.5 ps
     - -130.2 ps, -91.4 ps
     - -511.7 ps, -28.1 ps
     - -403.5 ps, -186.1 ps
     - +11.9 ps, -0.4 ps
   * - utilization after repair
     - 54.6%
     - 55.5%
     - 54.3%
     - 54.8%
     - 54.7%
   * - detailed route violations
     - 0
     - not run
     - not run
     - not run
     - 0

The kept flow with placement seed 2 also passes. Its lanes stand in the
south part as well, and its overflow after repair again lies at the south
ends of the channels of pairs 1 and 2::

  timing: 5_place WNS 61.6 ps, TNS 0.0 ps, hold -0.1 ps, area 21693 um2 with macros, utilization 52.3%
  timing: 7_global WNS -305.6 ps, TNS -13496.5 ps, hold -55.6 ps, area 22366 um2 with macros, utilization 53.9%
  route: 7_repaired overflow 2073, crowded gcells in build/emc_bank/reports/7_repaired.congestion.rpt
  timing: 7_repaired WNS 32.3 ps, TNS 0.0 ps, hold -6.3 ps, area 22713 um2 with macros, utilization 54.7%
  route: detailed route left 0 violations, listed in build/emc_bank/reports/7_route.drc.rpt

The floorplan check (``make check-floorplan``) passes on the kept run. It
reads the layout after global placement, before any repair::

  check: utilization  pass  50.8% of 41505 um2, target 52% within 3 points
  check: keep-outs    pass  0 cells within 1.08 um of a macro
  check: pins         pass  1260 pins, 0 off their stretch, 0 out of order
  check: macros       pass  11 macros as planned
  check: chains       pass  lengths by clock core_clk {3383 3383 3383 3384}
  check: layers       pass  top layer M5 (planned M5), 0 shapes above it
  check: PASS

The die stays 196.99 x 215.19 um and the strip 1,680.9 x 280.0 um at
6.00:1 with the top's bands of 34.56 and 30.24 um, because the core's size
does not depend on where the row stands.

What was not checked
--------------------

* Only placement seeds 1 and 2 were run through the route stage, and
  runs A and C only on seed 1.
* The bank's stages after the route (``7_eco`` and ``8_final``) were not
  run, so there is no timing on extracted wires, no slew check and no GDS
  of this outline. Hold after repair is -0.4 ps (seed 1) and -6.3 ps
  (seed 2) on the global routes. The route stage does not check hold, and
  it is left to the repair of ``7_eco`` on extracted wires.
* The top was not placed or routed again on this bank. The bank's pins stay
  on their edges and stretches, but the pin placer moved 1,183 of the 1,261
  along their edges (7.1 um at the median, 53.6 um at most), so the top's
  trial route of the outline runs rests on the failed bank's pins.
* ``doc/floorplan.rst`` and ``doc/specification.rst`` still describe the row
  at the east edge with the spare width west of it, and neither the run
  table in ``runs/README.rst`` nor ``README.md`` lists these runs.
* Neither ``make ci`` nor the sign-off command was run.
