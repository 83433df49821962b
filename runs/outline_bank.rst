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

This list is that of the route stage. The repair stage, the sign-off of the
bank (``bank_signoff.rst``, sixth run), the top's runs on this bank
(``top_fences.rst``) and the updated documents came later, as the next
section and those records say.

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

Repair of the routed bank
-------------------------

The route of run B could not be finished by the repair stage, ``7_eco``.
On the extracted wires 238 pins were over the 250 ps slew limit, where the
previous outline had 79. The first round left 171 of them and missed setup,
and the second round's detailed route stopped with 67 violations::

  route: 7_extracted has 238 pins over their slew limit
  timing: 7_eco_1 WNS -38.0 ps, TNS -81.6 ps, hold 3.9 ps, area 22703 um2 with macros, utilization 54.7%
  route: 7_eco_1 has 171 pins over their slew limit
  stage: FAIL 67 violations after the detailed route of 7_eco_2

Every run below but the floorplan trials at the end starts from the route
of run B, which the flow repeats exactly (2,237 of overflow and +11.9 ps
after repair). The failed run is the flow of commit ``fb6a9b9``. The kept
run is the flow of commit ``8871279``, made with ``make -o
build/synth/emc_bank/synth.v final-emc_bank abstract-emc_bank`` at 4
threads. The two trials on the way are the flows of ``6b07721`` and
``f49ad22``, and the second was stopped during its third call of the
router. For a comparison on the same tools, the previous outline was also
run again through its route stage with the flow of commit ``83dda48``, in
a folder of its own. It gave the figures of run 11 (2,414 and -19.2 ps
after repair, 79 pins at ``7_extracted``, +42.3 ps).

The failing pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure at ``7_extracted``
     - previous outline
     - present outline
   * - pins over the slew limit, nets
     - 79, 36
     - 238, 116
   * - worst slew
     - 364 ps
     - 515 ps
   * - pins on nets driven along the row's north edge
     - 73
     - 156
   * - pins on nets driven along the row's south edge
     - 6
     - 80
   * - nets whose wire is over twice their pins' box
     - 36
     - 102
   * - pins over the limit on the global route after repair
     - 191
     - 277

Of the 238 pins, 221 are inputs of the write multiplexers in front of the
data macros' ``wd_in`` pins, on nets from the lanes' ``collect_weight`` and
``collect_momentum`` registers. Each register bit reaches the multiplexer of
its macro in all four pairs. Placement repair split these nets into
branches of 2 to 5 loads, driven mostly by BUFx3 and BUFx4 buffers
(``rebuffer*``), and each branch runs along one edge of the macro row from
one pair's channel end to another, 60 to 95 um away. The routed wires of
the 116 nets are 96 to 247 um long (187 um at the median), with 18 to
61 fF. The worst pin,
``_50717_/A1``, is on ``net9996``, which a BUFx3 at (121.1, 161.9) drives to
multiplexers at x = 49.8 and 72.1 um through 195 um of wire and 41 fF.

The north branches cross the column of the tag macros (x = 75.6 to 87.8 um).
The 2.4 um gap below the tags is full, so their wires go over the tags, as
high as y = 214.9 um, next to the die's north edge. The south branches drop
below the south ends of channels 1 and 2, as low as y = 11 um, and come
back up.

Why there are three times as many
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros block M1 to M4 and M5 runs north to south, so every wire from
west to east crosses the bank in its north or south part, on M2 or M4. The
present outline is 20 um lower, and the macro row keeps its 84 um, so each
part lost 10 um. The wider bank carries about as many wires across as
before. The table counts the nets that cross a line from south to north on
the detailed routes of both outlines.

.. list-table::
   :header-rows: 1

   * - line
     - previous outline
     - present outline
   * - x = 100 um, south part
     - 1,267 nets in 85.3 um, 14.9 per um
     - 1,438 nets in 74.5 um, 19.3 per um
   * - x = 81.7 um, south part
     - 1,291 nets, 15.1 per um
     - 1,381 nets, 18.5 per um
   * - x = 81.7 um, north part beside the tag macros
     - 1,174 nets in 52.8 um, 22.3 per um
     - 1,077 nets in 43.3 um, 24.9 per um
   * - x = 100 um, north part
     - 885 nets in 64.0 um, 13.8 per um
     - 850 nets in 54.5 um, 15.6 per um

On the previous outline the lowest 32 um of the south part held fewer than
35 nets in every 4 um at x = 81.7 um, so a detour found free tracks near the
row. On the present outline every 4 um from y = 16 to 76 um holds 66 to 112.
The global route already detours the branches, and the detailed route keeps
most of the detours (238 pins against 79).

Two things in ``7_eco`` then failed. Its split of detoured nets took nets of
two pins only, and 2 of the 116 qualified. Repair estimates a new net by the
short way, so its 186 buffers left the detours in place, and the wires of
its own new nets detoured as well. On a net that repair had buffered, a
BUFx2 drove 43.5 fF, and the path from ``u_engine.beat_read_ptr[1]`` into
``u_macros.g_macro[0].u_weight`` missed by 38.0 ps. The second round's route
stopped at 67 violations. Of these, 50 lie at the south ends of channels 1
and 2 (x = 61 to 64, 71 to 74 and 106 to 110 um, y = 72 to 76 um), 14 at
their north ends and 3 at the west corner of the tag macros. At the south
ends the router ran out of tracks. There each channel's 500 or more
nets turn west and east, the write multiplexers and the loads of the read
data stand, and the global route is tightest (130% at (107.2, 74.1) um).

Fix
~~~

``7_eco`` now reads each routed wire as a tree, and buffers any net over
the slew limit whose wire is more than twice its pins' box, whatever its
fanout. A BUFx4 goes at the point of the longest detour to a load that lies
furthest from both ends of that detour, off the macros, and drives the
loads whose wire passes there. In the first round it buffered 101 of the
116 nets, 66 at y = 187 to 214 um and 35 at y = 12 to 48 um, and 92 of
the buffers took only part of their net's loads.

When the first round buffers detoured nets, it repairs nothing else, and
repair starts in the second round. With both in one round (the first
trial), 367 nets were routed anew, many of them at the south ends of
channels 1 and 2, and the router stopped there at 67 violations. With the
buffers alone, 94 nets were routed anew and the route was clean.

Each round now calls the detailed router up to three times before the stage
fails, because a new call starts from the wires that the last one left. In
the second trial a second call took the first round's 67 violations to 38,
and the second round of the kept run needed two calls (9, then 0).

The floorplan and the earlier stages are unchanged. The kept run prints::

  route: 7_extracted has 238 pins over their slew limit
  route: 101 detoured nets buffered
  timing: 7_eco_1 WNS 37.5 ps, TNS 0.0 ps, hold 4.2 ps, area 22709 um2 with macros, utilization 54.7%
  route: 7_eco_1 has 29 pins over their slew limit
  route: detailed route 2 of 7_eco_2 left 0 violations, listed in build/emc_bank/reports/7_eco_2.drc.rpt
  timing: 7_eco_2 WNS -40.1 ps, TNS -77.1 ps, hold 4.3 ps, area 22710 um2 with macros, utilization 54.7%
  route: 15 detoured nets buffered
  route: 7_eco_3 has 0 pins over their slew limit
  route: detailed route 1 of 7_eco left 0 violations, listed in build/emc_bank/reports/7_eco.drc.rpt
  timing: 8_final WNS 24.7 ps, TNS 0.0 ps, hold 4.3 ps, area 22714 um2 with macros, utilization 54.7%

In the second round, repair (67 buffers, 62 cells resized) buffered again
the net behind the failed run's -38.0 ps path. Its new wire detoured, and
setup fell to -40.1 ps. The third round buffered 15 detoured nets, that one
among them, and resized 7 cells for setup. At ``8_final`` the worst slew is
225.8 ps at ``_47938_/A1``, and no pin is over its slew or load limit.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - failed run
     - kept run
   * - pins over the slew limit at ``7_extracted``
     - 238
     - 238
   * - pins over the slew limit after round 1
     - 171
     - 29
   * - pins over the slew limit at the end, flow's timer
     - stage failed
     - 0 (SS and FF), worst 225.8 ps
   * - setup WNS at SS after round 1, at ``8_final``
     - -38.0 ps, none
     - +37.5 ps, +24.7 ps
   * - hold WNS at FF after round 1, at ``8_final``
     - +3.9 ps, none
     - +4.2 ps, +4.3 ps
   * - router violations
     - 67 in round 2
     - 0
   * - rounds, buffers on detours
     - 2, 11
     - 3, 116
   * - utilization at ``8_final``
     - none
     - 54.7%

What failed, and what was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two floorplans with bands free of cells beside the macro row were tried
first and not kept. Bands of 3.24 um along both edges of the row took the
global route after repair to 1,872 and the pins over the limit on the
global route from 277 to 233, but the clock tree stage fell to +4.7 ps and
the route stage stopped at -42.9 ps after repair, on an input path into
the tag macros. A band along the south edge alone gave 1,628 before repair
and 6,888 after it, and the stage stopped. Letting a round hand its router
violations on to the next round was tried as well, but extraction refuses
a layout with shorts. These three trials were made with changes that are
not in the history, on the flow of ``6b07721``.

* Only placement seed 1 was run, and only on run B's route.
* The figures are the flow's own. The sign-off command, with its own
  extraction and one session for each corner, was not run. On run 14 it
  read one net's slew 11% higher than the flow (``bank_slew.rst``), and
  11% over the flow's worst of 225.8 ps would be 250.6 ps, just over the
  limit.
* DRC, LVS, antenna, power, IR drop, equivalence and the gate-level runs
  were not run on the new layout, nor was ``make ci``.
* The top was not placed on the new views.
* The new split was not run on the previous outline.
* The floorplan's ``clear_box`` reads a cell that it has already removed
  when its box takes several pieces of one row, as the bands did, and the
  stage stops. The trials mended it, but the flow keeps the old procedure,
  since its present boxes never take two pieces of a row.
* The GDS and the bank's LEF and timing views were written again, but the
  picture in ``doc/`` is still that of run 13.
