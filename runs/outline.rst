Wider bank and taller bands
===========================

The top could not be routed because its bands were too low. About 1,050
nets cross each band at any point, and on the previous bank the top's trial
global route overflowed by 671,887 with bands of 10.8 um, 73,071 with
21.6 um and 1,811 with 32.4 um, against the 3,000 that the detailed router
is given (runs E0, E1a and E1b of ``top_demand.rst``). Cutting the stations'
and AXI queues' buffers to one entry brought 10.8 um bands only to 506,043
(E3b), so the band height decides, not the top's size. Bands of 32.4 um round
the previous bank of 180.25 x 235.44 um give a die of 1,549.6 x 300.2 um,
5.16:1, where the specification fixes 6:1.

The change keeps the bank's area and makes it wider and lower. The bank's
floorplan now widens the core from the macro row one site at a time, each
width with the least number of rows that gives 52%, until the strip that the
top builds from it reaches 6:1. The macro row stands against the east edge of
the core. The top's bands are 34.56 um in the north and 30.24 um in the
south. The top's floorplan also took the band height for its east end strip,
which it now takes from the 12 um end strip, as the west end does.

How the runs were made
----------------------

The kept runs of both levels used the flow of commit ``382c4a5``, and every
other run differs from it only in the place of the bank's spare width, the
seed or the top's equal bands, as named below. The previous outline was run
again with the flow of ``b9c4a94``, before this change. All ran on the
synthesis target's netlists of RTL ``657f8d5`` (bank, 43,528 cells) and
``98860c6`` (top, 39,901 cells), which were not synthesized again. The bank
ran from setup to placement and its trial route (``place-emc_bank``,
``route-trial-emc_bank``), and the top from setup to placement
(``place-emc_top``), all at 4 threads. The bank uses seed 1 and the top
seed 3 unless another seed is named.

The top reads the new bank as a LEF written from the placed bank with
``write_abstract_lef -bloat_occupied_layers``, which blocks M1 to M5 over the
whole outline, as the routed bank's LEF does. Its timing views are those of
the routed bank of run 13, on the previous outline, which has the same ports.
Every path across a bank's boundary is therefore an estimate, with the
bank's inner delays from the previous layout and its pins where the new one
puts them.

The top's trial route was made on the placed top outside the flow, which has
no trial stage for the top, with the commands of ``top_demand.rst`` and the
clock net unrouted::

  set_routing_layers -signal M2-M7 -clock M2-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  report_trial_route 5_place core_clk

Bank
----

The new core is 194.83 x 213.03 um, 16.74 um wider than the macro row, and
the die 196.99 x 215.19 um::

  floorplan: core 194.832 x 213.030 um for 52%, 16.740 um wider than the macro row
  floorplan: strip 1680.912 x 279.990 um, 6.003:1
  timing: 5_place WNS 41.2 ps, TNS 0.0 ps, hold -0.1 ps, area 21779 um2 with macros, utilization 52.5%
  route: 5_place overflow 2287, WNS -143.0 ps, TNS -4523.2 ps on routed wires

The spare width was tried in four places, each run through placement and the
trial route. The pairs keep their 11 um channels in every case.

.. list-table::
   :header-rows: 1

   * - spare width
     - placed WNS (ps)
     - utilization
     - overflow (M2, M3, M4, M5)
     - WNS on the trial route (ps)
   * - none, previous outline (``b9c4a94``, as run 9)
     - +44.5
     - 52.2%
     - 2,422 (219, 1,263, 151, 789)
     - -189.4
   * - west of the row (kept)
     - +41.2
     - 52.5%
     - 2,287 (484, 749, 472, 582)
     - -143.0
   * - east of the row
     - +31.8
     - 52.2%
     - 3,824 (842, 1,458, 603, 921)
     - -497.4
   * - half at each end
     - +40.6
     - 52.4%
     - 6,652 (455, 3,347, 454, 2,396)
     - -553.5
   * - between the pairs, 5.67 um apart
     - +19.4
     - 52.2%
     - 50,828 (10,584, 10,783, 11,167, 18,294)
     - -462.5

On seed 2 the previous outline gave 3,148 of overflow at +48.5 ps, and the
west and east places 2,706 at +50.3 ps and 3,478 at +27.8 ps. East of the
row, the extra rows ended under the gradient queue, and a third of the
overflow lay round the queue. Between the pairs, the 3.5 um of rows left in
each gap drew about 5,100 cells into the macro row, and the overflow spread
over its whole height.

With the width west of the row, half of the overflow lies along the south
edge of the macro row at the ends of the pair channels (1,131) and most of
the rest along its north edge, beside the tag macros (670) and at the
queue's west corner (240). The previous outline had 2,156 of its 2,422 at the
south ends of channels 1 and 2, so the shorter north part now carries more.
The trial route's wire grew from 863,953 um to 1,001,784 um, because the bank
is wider.

Top
---

.. list-table::
   :header-rows: 1

   * - figure
     - previous bank, bands of 10.8 um (E0)
     - previous bank, bands of 32.4 um (E1b)
     - new bank, bands of 32.4 um
     - new bank, bands of 34.56 and 30.24 um
   * - die
     - 1,549.58 x 257.04 um
     - 1,549.58 x 300.24 um
     - 1,680.91 x 279.99 um
     - 1,680.91 x 279.99 um
   * - ratio
     - 6.03:1
     - 5.16:1
     - 6.00:1
     - 6.00:1
   * - cells placed
     - 74,412
     - 73,771
     - 75,678
     - 76,266
   * - placed WNS (ps)
     - -14.7
     - +69.1
     - -17.8
     - -37.5
   * - overflow
     - 671,887
     - 1,811
     - 1,290
     - 1,658
   * - M2, M4, M6, M7
     - 145,629, 139,689, 202,032, 155,119
     - 448, 954, 397, 12
     - 318, 693, 272, 7
     - 377, 955, 312, 14
   * - overflow, seeds 1 and 2
     - not run
     - 1,924, 1,296
     - 3,254, 3,330
     - 1,976, 1,091
   * - placed WNS, seeds 1 and 2 (ps)
     - not run
     - not recorded
     - -7.3, -18.9
     - -9.5, +20.7
   * - crossings at x = 450 um, north and south
     - 1,104, 1,129
     - 1,053, 986
     - 976, 883
     - 975, 907
   * - WNS on the trial route (ps)
     - -634.1
     - -205.0
     - -231.9
     - -236.3

M3 and M5 had almost no overflow on the new bank. With equal bands of
32.4 um the trial route met the limit on seed 3 only. The north band held
1,187 of the 1,290 tracks over on seed 3 and 3,046 of 3,254 on seed 1, 2,562
of them between x = 500 and 600 um, over bank 2. The south band held under
200. One change was made and tried again: 2.16 um of the south band was given
to the north band, which keeps the die and the ratio. The three seeds then
stayed between 1,091 and 1,976::

  M2             3460657       1395183           40.32%             2 /  0 / 377
  M4             3413409       1578484           46.24%             2 /  0 / 955
  M6             7612432       1545285           20.30%             1 /  0 / 312
  M7             7598412        553046            7.28%             0 /  1 / 14
  Total         29887487       6303487           21.09%             5 /  1 / 1658
  route: 5_place overflow 1658, WNS -236.3 ps, TNS -211536.0 ps on routed wires

On seed 3 the north band now holds 921, 873 of them at x = 500 to 600 um,
where about 2,500 cells of stations 0 to 3 stand. The south band holds 721,
466 of them at x = 1,100 to 1,200 um and 215 at x = 500 to 600 um, where the
two AXI merges stand. The other 16 lie over the banks, most of them at the
south band's edge. The tightest gcell is at 108% of what detailed routing can
fill.

The longer strip costs slack at placement. The worst path of seed 3 runs from
AXI merge 1's ``b_valid`` register to ``u_bank_7``, at -37.5 ps, through a
chain of nine buffers, and its end is one of the estimates at a bank's
boundary. The three seeds lie between -37.5 and +20.7 ps, where the previous
bank with bands of 32.4 um gave +69.1 ps on seed 3. The top's channels are
nearly empty (258 cells in the channels and end strips, against 12,813 in
E0).

The bank through its route stage
--------------------------------

The bank of the new outline was then run through the committed stages from
setup on, on the same netlist, up to the route stage. Placement came out as
in the trial (+41.2 ps, 52.5%), and the clock tree stage met its own check
(+22.8 ps). The route stage stopped at its overflow limit::

  route: 7_global overflow 4861
  timing: 7_global WNS -956.4 ps, TNS -25066.9 ps, hold -42.9 ps, area 22287 um2 with macros, utilization 53.7%
  route: 7_repaired overflow 23728
  timing: 7_repaired WNS -130.2 ps, TNS -1487.8 ps, hold -91.4 ps, area 23049 um2 with macros, utilization 55.5%
  stage: FAIL global route overflow 23728 is over 3000

On the previous outline the same stage gave 2,606 and -266.1 ps on the
global route, and 2,414 and -19.2 ps after repair. The worst path on the
global route runs from lane 0's ``pending_head`` to the write port of
``u_macros.g_macro[3].u_momentum``, the macro at the east edge, and ends in a
gate that drives 33 fF with a slew of 542 ps. The router takes the lanes'
wires to the east pair round the macro row, whose pair channels are closed
to cells, and the repair that follows adds enough buffers there to raise the
overflow fivefold. The crowded gcells lie round (92, 162) um, by the tag
macros above pair 1. With the spare width west of the row, the lanes stand
further from the east pair than before.

The outline was therefore not taken into the flow at first. The next
attempt (``outline_bank.rst``) found two causes, the lanes drawn into the
short north part and pair 3's clock and control pins under the gradient
queue, and placed the row from the west edge with the spare width east of it
free of cells. Its route stage then passed, and the flow took the new
outline. The bank's runs 13 and 14 and their sign-off belong to the previous
outline.

What was not checked
--------------------

* The top has no clock tree or detailed route on this outline, and the bank
  stops at its route stage. A trial overflow under 3,000 is the flow's
  condition for starting the detailed router, not proof that it closes.
* The floorplan check, the specification and ``doc/floorplan.rst`` describe
  the previous outline, which the flow still builds.
* The pictures in ``doc/`` still show run 9, and the run table in
  ``README.rst`` does not list these runs.
* Only the west and east places of the bank's spare width and the previous
  outline were repeated on a second seed. The top's seed 3 was chosen on the
  previous floorplan and was not chosen again.
* Neither ``make ci`` nor the sign-off command was run on this change.
