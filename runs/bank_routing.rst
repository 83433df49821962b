Routing demand of the bank on the 6:1 outline
=============================================

Runs 7 and 7a to 7f in the table of ``README.rst``, and the experiments
between them.

The bank's netlist is that of RTL commit ``735e898`` (runs 7a to 7f) and
``2a3a20b`` (run 7), which are the same netlist as that of ``eb4d8ad``:
43,528 cells, 13,533 flops. Each run was placed with the flow and given a
trial global route on M2 to M5 without the unbuilt clock net. Overflow is the
router's total. Run 7a was routed with every track counted. From run 7b on the
tables give the overflow with the kit's own 25% of each layer kept back for
the detailed router, which the flow's ``route-trial-emc_bank`` now does.
Routed slack is the slow corner's on the global routes, without any repair
after routing.

Cause
-----

On the placement of run 5 (8 um pair channels, cells allowed in them) the
trial route ended with 32,628 of overflow. A map of the crowded gcells put 88%
of it over the data macros of pairs 1 and 2, horizontal on M2 and M4, where
the macros block M1 to M4 and the capacity is zero::

  M2        991086        180454           18.21%             3 /  0 / 13106
  M4       1034515        302317           29.22%             7 /  0 / 15267
  Total    4815674       1277026           26.52%            10 / 17 / 32628

In run 7a, on the new outline, the placer had again filled channels 1 and 2
to about half (405 and 499 um2 of cells) with the lanes' datapath registers,
response data registers and write-back engine beats, beside the write
multiplexers. Every macro's write data is a choice of both lanes' words
and the fill data, so its inputs reach all four pairs at the height of the
same macro pin. One such net ran from a buffer at x = 98.7 um to NOR gates at
x = 63.4 and 106.5 um, at y = 125 um in the middle of the macro row. The
router could only go straight across the macros or around the row, 40 um
each way, and took the overflow.

The macro pins are on M4 at the pin edge, and the macro blocks M4 over its
whole area, so a wire on M5 over a macro cannot turn towards a pin. The
plan's pair buses on M5 over the macros therefore cannot be built at the
bank's top layer M5. Each pair's 534 pins leave through their own channel on
M3 and M5.

Fix
---

The pair channel was widened to 11 um and the pairs made to abut, which gives
the strip its 6:1 at 52% (see the floorplan page). Wider channels alone
helped little (run 7a): 22,229 with 11 um and 18,329 with 12 um. The channels
were then cleared: their rows and taps removed, and a placement blockage laid over each,
so that the write multiplexers stand at the channel ends and only the pins'
own nets run in the channel. With that the overflow fell from 22,229 to 4
with every track counted, and to 17,742 with the 25% reserve, most of it at
the south ends of the channels and in the south part below them, where the
fill and write-back buses meet the 582 AXI pins.

Three more changes were tried on the cleared channels, each with the reserve:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (seeds)
     - placed WNS (ps)
   * - 7b
     - 11 um channels, cleared
     - 17,742
     - +63.9
   * - 
     - and pins at least 4 tracks apart
     - 17,576
     - +40.7
   * - 7c
     - and placement density 0.45 instead of 0.60
     - 11,505
     - +36.7
   * - 
     - and the macro row at the middle
     - 6,859, 12,292, 12,520
     - +44.9, +45.2, +53.0
   * - 7d
     - and the macro row 10 um north of the middle
     - 1,815, 2,825, 2,051
     - -0.8, +11.5, -128.6
   * - 
     - and the macro row 15 or 20 um north
     - 6,326 and 10,525
     - -4.2 and +68.4
   * - 7e
     - as 7d, repaired again after legalization
     - 1,879, 2,679, 1,651
     - +30.6, +8.9, +36.2
   * - 7f
     - as 7e with 12 um channels (die 184.03 x 230.58 um)
     - 2,270
     - +13.6

Wider pin spacing changed nothing and was not kept. The macro row 10 um north
of the middle won on every seed, because the south part is where the widest
buses meet. The worst placed path of 7d (seed 3) ran from the lanes' write
select through about 20 cells into a macro's write data; repair had met it,
and the legalizer then moved repair's buffers by up to 52 um out of the
cleared channels. A second repair after legalization (7e) brought every seed
back to met. Wider channels gained nothing once they hold no cells, so the
11 um channel stays.

Run 7 is the flow with all of this, on the netlist of ``2a3a20b``::

  timing: 5_place WNS 8.2 ps, TNS 0.0 ps, hold -0.1 ps, area 21679 um2 with macros, utilization 52.2%
  M2              718892        187560           26.09%             4 /  0 / 243
  M3             1027313        402041           39.14%             0 /  4 / 1318
  M4              770091        307370           39.91%             3 /  0 / 177
  M5             1050852        366758           34.90%             0 /  3 / 744
  route: 5_place overflow 2482, WNS -229.3 ps, TNS -9466.6 ps on routed wires

.. list-table::
   :header-rows: 1

   * - figure
     - run 5 (before)
     - run 7 (after)
   * - core
     - 172.26 x 240.84 um
     - 177.77 x 233.55 um
   * - pair channel
     - 8 um, with rows
     - 11 um, no cells
   * - placed WNS at SS
     - +45.9 ps
     - +8.2 ps
   * - overflow, every track counted
     - 32,628
     - 0 to 5 (runs 7c to 7d)
   * - overflow, 25% kept back
     - not measured
     - 2,482
   * - routed WNS without repair
     - -259.0 ps
     - -229.3 ps

What remains
------------

About two thirds of the remaining overflow is vertical, on M3 and M5 inside
the channels, and most of the rest lies in the south part just below them.
Each channel carries the 534 nets of its two macros, and every read data net
leaves at both ends, north to the lanes and the response buffer and south to
the write-back buffer. With a quarter of each layer kept back an 11 um
channel has about 390 tracks on M3 and M5 for that, so no placement removes
the rest. It takes fewer nets through each channel mouth (the write-back
buffer north of the row, or read registers that feed one side only) or a
different macro arrangement; both are changes of the plan.

Whether the detailed router closes the rest has not been tried: no run has
been routed in detail, and there is no DRC count. The routed slack of about
-230 ps comes from wires that detour round the full channels, before any
repair after routing. The macros have typical views only, so every path into
or out of a macro is an estimate.
