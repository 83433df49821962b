Routing demand of the bank on the 6:1 outline
=============================================

Runs 7 to 9g in the table of ``README.rst``, and the experiments between
them.

The bank's netlist is that of RTL commit ``735e898`` (runs 7a to 7f) and
``2a3a20b`` (runs 7 to 9g), which are the same netlist as that of ``eb4d8ad``:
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

The pair channel was widened to 11 um and the pairs moved together, which
gives the strip its 6:1 at 52% (see the floorplan page). Wider channels alone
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

Run 7 was the flow with all of this, with the pairs abutting on the site
grid::

  timing: 5_place WNS 8.2 ps, TNS 0.0 ps, hold -0.1 ps, area 21679 um2 with macros, utilization 52.2%
  M2              718892        187560           26.09%             4 /  0 / 243
  M3             1027313        402041           39.14%             0 /  4 / 1318
  M4              770091        307370           39.91%             3 /  0 / 177
  M5             1050852        366758           34.90%             0 /  3 / 744
  route: 5_place overflow 2482, WNS -229.3 ps, TNS -9466.6 ps on routed wires

Detailed route
--------------

The bank of run 7 was then given its clock tree and routed in detail on M2 to
M5 with the same 25% reserve under the global route (run 7g). The router
closed in about five minutes on four threads but for 12 violations, all of
the metal spacing rule on M1 to M4 along three lines at x = 45.52, 89.96 and
134.40 um, the full height of the macro row::

  violation type: Metal Spacing
    bbox = (45.5200, 86.4000) - (45.5220, 170.4000) on Layer M4

Those are the slits of 2 nm that the site grid left between each momentum
macro and the next weight macro. With the pairs one site apart (run 8) three
violations were left, on M4 alone, in slits of 56 nm. A macro blocks the
whole of M1 to M4 and so counts as wide metal, and the kit's M4 keeps 72 nm
between wide metal and any other. With the pairs two sites apart, 110 nm,
the detailed route of run 9 ended with none::

  timing: 5_place WNS 44.5 ps, TNS 0.0 ps, hold -0.1 ps, area 21671 um2 with macros, utilization 52.2%
  route: 5_place overflow 2422, WNS -189.4 ps, TNS -3320.6 ps on routed wires
  [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5 (before)
     - run 9 (after)
   * - core
     - 172.26 x 240.84 um
     - 178.09 x 233.28 um
   * - pair channel
     - 8 um, with rows
     - 11 um, no cells
   * - placed WNS at SS
     - +45.9 ps
     - +44.5 ps
   * - overflow, every track counted
     - 32,628
     - 0 to 5 (runs 7c to 7d)
   * - overflow, 25% kept back
     - not measured
     - 2,422
   * - routed WNS without repair
     - -259.0 ps
     - -189.4 ps
   * - violations after a detailed route
     - not routed
     - 0 (run 9g)

What remains
------------

In run 9 about three fifths of the overflow (1,507 of 2,422) is vertical, on
M3 and M5 inside the channels, and most of the rest (567) lies in the south
part just below them.
Each channel carries the 534 nets of its two macros, and every read data net
leaves at both ends, north to the lanes and the response buffer and south to
the write-back buffer. With a quarter of each layer kept back an 11 um
channel has about 390 tracks on M3 and M5 for that, so no placement removes
the rest. It takes fewer nets through each channel mouth (the write-back
buffer north of the row, or read registers that feed one side only) or a
different macro arrangement; both are changes of the plan.

The detailed router closed that overflow (run 9g), so the remaining global
overflow is a margin that the reserve takes, not a short. The routed layout
was not timed from extracted wires, and the kit's DRC deck has not been run
on it. The slack of about -190 to -260 ps on the global routes comes from
wires that detour round the full channels, before any repair after routing;
the flow has no routing stage yet to repair it. The macros have typical
views only, so every path into or out of a macro is an estimate.
