What the top needs to route
===========================

The top's cells stand in two bands of 10.8 um along the north and south edges
of the strip, and the long buses between the stations, the merges and the AXI
port run along these bands (``top_routing.rst``). The runs below vary the
band height and the depth of the top's largest buffers, first alone and then
together, and judge each placement at a trial global route, the ones
nearest the limit also with their clock tree in the flow's route stage.
Their names, E0 to E7, belong to this record. They tell you which change of
the plan would bring the overflow under the limit of 3,000 that the detailed
router is given.

How the runs were made
----------------------

Every run is the committed flow through placement (``5_place``) at commit
``53e8747``, with the one edit named below made in a copy of the sources. The
banks are the views of the routed bank of bank run 13, as in the top's run
13. Placement uses seed 3 unless a seed is named. The trial route is the one
of ``top_routing.rst``, made on the placed top with the flow's own
``report_trial_route`` but outside the flow, which has no trial stage for the
top::

  set_routing_layers -signal M2-M7 -clock M2-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  report_trial_route 5_place core_clk

The clock net is left unrouted, because no tree has been built yet.

A net is counted as crossing a cut line when every one of its pins lies in
one band and its pins lie on both sides of the line. A band here reaches
about 6.2 um into the bank row, so that the banks' own pins count with it,
which gives the limits of 240 and 17 um used for run 11 at the present
floorplan.

Runs E0, E1 and E7 use the netlist of the synthesis target, which a fresh
synthesis of ``53e8747`` reproduced bit for bit (39,901 cells, 22,892
registers), and E0 repeats the top's run 13 (placed WNS -14.7 ps). Runs E1
raise the bank row and so make both bands taller, and E7 also raises the die
above it. The floorplan takes the bank row's height from ``band_height``,
which also sets the east strip, so only the bank row's y and the die height
were changed and the strips stayed at 12 um.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - bands
     - die height, ratio
   * - E0
     - as synthesized
     - 10.8 um
     - 257.04 um, 6.03:1
   * - E1a, E1c, E1d, E1b, E1e, E1f
     - as synthesized
     - 21.6, 28.08, 30.24, 32.4, 34.56 and 36.72 um
     - 278.64 to 308.88 um, 5.56:1 to 5.02:1
   * - E2
     - each station holds one beat and its tag instead of four beats
     - 10.8 um
     - 257.04 um, 6.03:1
   * - E3
     - E2, and the write address and write data queues of both AXI merges
       (``u_aw_fifo``, ``u_w_fifo``) hold one entry instead of two
     - 10.8 um
     - 257.04 um, 6.03:1
   * - E3b
     - E3, and the response chain queues (``RSP_WEST_DEPTH`` 4,
       ``RSP_MIDDLE_DEPTH`` 5), the response output FIFO (``RSP_OUT_DEPTH``
       4) and the AXI port's queues (``AXI_CHAIN_DEPTH`` 2) at one entry
     - 10.8 um
     - 257.04 um, 6.03:1
   * - E4, E6, E5
     - as E3
     - 21.6, 25.92 and 28.08 um
     - 278.64 to 291.60 um, 5.56:1 to 5.31:1
   * - E4b
     - as E3b
     - 21.6 um
     - 278.64 um, 5.56:1
   * - E7
     - as synthesized
     - 32.4 um north, 28.08 um south
     - 295.92 um, 5.24:1

The netlists of E2, E3 and E3b and of every run placed from them are
cut-down variants for measurement, and they do not work. The banks still
count four response credits, so a one-beat station loses beats, and the
banks keep two write credits against a merge queue of one entry. They
were not simulated or checked for equivalence. They only show how many
cells, registers and wires the buffers cost. E3b takes in every top queue of
more than 1,000 registers in the netlist of E0 (response chains of
1,333 and 1,067, output FIFO 1,067, port write queue 1,300).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - bands (um)
     - cells, registers at synthesis
     - cells placed
     - trial overflow
     - M2, M4, M6, M7
     - crossing x = 450 um, north and south
     - crossing x = 1,300 um, north and south
     - placed WNS (ps)
   * - E0
     - 10.8
     - 39,901, 22,892
     - 74,412
     - 671,887
     - 145,629, 139,689, 202,032, 155,119
     - 1,104, 1,129
     - 909, 584
     - -14.7
   * - E1a
     - 21.6
     - 39,901, 22,892
     - 73,079
     - 73,071
     - 20,224, 22,548, 20,909, 9,338
     - 1,205, 1,086
     - 952, 584
     - +71.3
   * - E1c
     - 28.08
     - 39,901, 22,892
     - 72,868
     - 12,684
     - 3,384, 4,999, 3,600, 697
     - 1,106, 977
     - 875, 584
     - +90.0
   * - E1d
     - 30.24
     - 39,901, 22,892
     - 73,579
     - 3,146
     - 759, 1,399, 752, 236
     - 1,053, 959
     - 874, 583
     - +68.6
   * - E1b
     - 32.4
     - 39,901, 22,892
     - 73,771
     - 1,811
     - 448, 954, 397, 12
     - 1,053, 986
     - 873, 582
     - +69.1
   * - E1e
     - 34.56
     - 39,901, 22,892
     - 73,766
     - 1,302
     - 300, 767, 203, 32
     - 1,056, 925
     - 874, 583
     - +73.4
   * - E1f
     - 36.72
     - 39,901, 22,892
     - 73,751
     - 541
     - 121, 349, 48, 23
     - 1,052, 913
     - 876, 583
     - +95.8
   * - E2
     - 10.8
     - 29,929, 16,660
     - 62,673
     - 607,725
     - 142,631, 134,231, 187,199, 124,473
     - 1,054, 1,109
     - 877, 584
     - +5.9
   * - E3
     - 10.8
     - 26,078, 14,332
     - 56,963
     - 486,413
     - 124,731, 113,193, 146,522, 92,645
     - 1,034, 1,057
     - 868, 589
     - +26.4
   * - E3b
     - 10.8
     - 20,907, 10,996
     - 51,012
     - 506,043
     - 129,217, 115,832, 151,034, 98,902
     - 1,046, 1,050
     - 911, 583
     - +57.0
   * - E4
     - 21.6
     - 26,078, 14,332
     - 57,420
     - 27,170
     - 7,829, 10,570, 6,910, 1,835
     - 1,087, 900
     - 872, 588
     - +69.1
   * - E4b
     - 21.6
     - 20,907, 10,996
     - 52,226
     - 29,419
     - 8,572, 9,766, 7,988, 3,081
     - 1,065, 914
     - 881, 583
     - +81.8
   * - E6
     - 25.92
     - 26,078, 14,332
     - 58,368
     - 3,049
     - 801, 1,411, 800, 34
     - 1,073, 905
     - 877, 583
     - +45.0
   * - E5
     - 28.08
     - 26,078, 14,332
     - 57,745
     - 689
     - 171, 374, 117, 24
     - 1,027, 891
     - 875, 584
     - +33.9
   * - E7
     - 32.4 north, 28.08 south
     - 39,901, 22,892
     - 73,787
     - 4,959
     - 1,364, 2,198, 1,303, 94
     - 1,053, 939
     - 873, 583
     - +71.6

The rest of each overflow is on M3 and M5 (29,418 in E0). Cells placed
include the buffers of placement and repair, about 34,000 in E0, most of
whose area the first timing-driven placement added. Near the limit the overflow
moves with the seed, so the runs there were repeated with seeds 1 and 2:

.. list-table::
   :header-rows: 1

   * - run
     - bands (um)
     - trial overflow, seeds 3, 1 and 2
   * - E1d
     - 30.24
     - 3,146, 2,769, 3,879
   * - E1b
     - 32.4
     - 1,811, 1,924, 1,296
   * - E1e
     - 34.56
     - 1,302, 1,600, 1,588
   * - E6
     - 25.92
     - 3,049, 2,574, 2,274
   * - E5
     - 28.08
     - 689, 1,489, 1,479
   * - E7
     - 32.4 north, 28.08 south
     - 4,959, 5,393, not run

Where the overflow lies
-----------------------

The router lists at most 20,000 crowded gcells. In E0 it listed 5,002 in the
north band and 4,998 in the south band, all horizontal, with 63,914 and
54,904 tracks over, and 9,215 vertical ones over the banks with 49,100 tracks
over. The ones over the banks all lie within 20 um of a bank's north or
south edge, most of them 30 to 90 um in from its sides. They are the M7
climbs by which band nets reach M6 over the banks, so they follow from the
crowded bands and are not a shortage of their own. At 32.4 um (E1b) only
four of them remain. In the bands the listed gcells lie between x = 300 and
1,000 um in the north and between 430 and 1,110 um in the south (10th to
90th percentile), over banks 1 to 5::

  M2             1432090        886242           61.88%             9 /  0 / 145629
  M4             1496704        995790           66.53%             9 /  0 / 139689
  M6             6436044       2424617           37.67%             7 /  0 / 202032
  M7             6415543       1783492           27.80%             0 /  5 / 155119
  Total         19172343       7308737           38.12%            25 / 12 / 671887

With both bands taller the north band keeps the larger share. At 28.08 um
(E1c) the north band held 8,709 of the listed tracks over and the south band
3,181, and at 32.4 um 1,378 and 420. The tightest area of E1b reads::

  Tightest area (497.0, 286.1) (499.3, 288.4) um: 107% of what detailed routing can fill; 0.1% of the die is above 100%.

With the clock tree
-------------------

The trial leaves out the clock, so the placements nearest the limit were
carried on through the flow's own clock tree and route stages (``6_cts``,
``7_route``) without any change. The route stage routes globally with the
tree (``7_global``), repairs setup and hold on those wires, routes again
(``7_repaired``) and goes on to the detailed router only with an overflow of
at most 3,000 and a setup slack of at least -25 ps. The clock tree stage
adds 10,000 to 14,000 cells, most of them hold buffers, and the repair on the
global routes adds more.

.. list-table::
   :header-rows: 1

   * - run
     - bands (um)
     - netlist
     - trial overflow
     - WNS after the tree (ps)
     - overflow at ``7_global``, ``7_repaired``
     - hold buffers of the repair
     - WNS at ``7_repaired`` (ps)
     - stage stopped by
   * - E1b
     - 32.4
     - as synthesized
     - 1,811
     - +7.2
     - 5,077, 7,359
     - 22,239
     - -393.1
     - overflow
   * - E1b, seed 1
     - 32.4
     - as synthesized
     - 1,924
     - -1.2
     - 3,916, 3,233
     - 5,006
     - -227.3
     - overflow
   * - E1b, seed 2
     - 32.4
     - as synthesized
     - 1,296
     - +4.6
     - 3,808, 3,594
     - 6,407
     - -98.8
     - overflow
   * - E1e
     - 34.56
     - as synthesized
     - 1,302
     - +31.9
     - 2,276, 2,159
     - 3,583
     - -99.6
     - setup
   * - E1e, seed 1
     - 34.56
     - as synthesized
     - 1,600
     - +7.9
     - 1,522, 2,301
     - 3,724
     - -227.7
     - setup
   * - E1e, seed 2
     - 34.56
     - as synthesized
     - 1,588
     - +13.8
     - 2,535, 1,482
     - 2
     - -60.4
     - setup
   * - E1f
     - 36.72
     - as synthesized
     - 541
     - -12.2
     - 1,167, 1,003
     - 17,419
     - -93.1
     - setup
   * - E6
     - 25.92
     - as E3
     - 3,049
     - -66.0
     - 5,023, 3,010
     - 504
     - -172.3
     - overflow
   * - E5
     - 28.08
     - as E3
     - 689
     - -38.9
     - 1,467, 1,160
     - 5,469
     - -270.0
     - setup
   * - E5, seed 1
     - 28.08
     - as E3
     - 1,489
     - -30.2
     - 1,969, 871
     - 1,788
     - -88.5
     - setup
   * - E5, seed 2
     - 28.08
     - as E3
     - 1,479
     - -8.0
     - 1,859, 1,032
     - 4,808
     - -87.2
     - setup

The overflow at ``7_global`` lies up to 3,300 above the trial's, and the
repair moves it by another -2,000 to +2,300. The repair also adds 2 to
22,239 hold buffers, a number that varies with the seed. In E1b, where it
added the most, the overflow rose from 5,077 to 7,359, most of it in the
north band as before. No run reached the detailed router. Every run that
met the overflow limit missed setup on the global routes by 60 to 270 ps, so
the wires between the bands' registers are the next limit once the bands are
tall enough.

What the figures say
--------------------

Band height is what brings the top under the limit. At the trial the
present netlist comes under it at 32.4 um on all three seeds and sits at it
at 30.24 um. With its clock tree and the route stage's repair it needs
34.56 um (1,482 to 2,301 on three seeds), and at 32.4 um it stayed over the
limit on all three seeds (3,233 to 7,359). The north band's crossings at
x = 450 um stay between 1,050 and 1,205 whatever the height, so the height
adds tracks to a fixed demand. A band has about 46 free horizontal tracks per
micron of height after the reserve (``top_routing.rst``), so these crossings
alone take 23 to 26 um before any of the band's local wiring.

Both bands need that height. E7 has the die of E1d but gives the north band
32.4 um and the south band 28.08 um, and its overflow rose to 4,959 and 5,393
(seeds 3 and 1), two thirds of it now in the south band. Bands of equal
height are the better use of a given die.

The buffers are not the cause. E3b removes 52% of the registers and 48% of
the cells, yet the overflow at 10.8 um falls by only a quarter, and the
crossings hardly move (1,104 to 1,046 in the north band at x = 450 um).
Those nets are the buses between the stations, the merges and the port, and
their width does not depend on how many beats a buffer holds. No cut-down
netlist came near the limit at 10.8 um, so no change of buffer depth alone,
nor the merge chains of ``top_routing.rst`` (575,356 at best), will route
the present floorplan.

Shallower buffers lower the band height that is needed by about 6.5 um. The
netlist of E3 meets the limit at 28.08 um on all three seeds, at the trial
(689 to 1,489) and after the route stage's repair (871 to 1,160), and sits at
it at 25.92 um (3,010 after repair). Cutting the response chains and the
port's queues as well (E3b, E4b) bought nothing more. The throughput of
these shallower buffers was not measured.

Taller bands also help timing at placement. The channels between the banks
emptied (12,813 cells in them in E0, 403 in E1b), and the placed WNS of the
present netlist went from -14.7 ps to between +51.8 and +95.8 ps on every
taller floorplan and seed. On the global routes that gain is gone, as the
route stage's table shows.

Either way the floorplan changes:

.. list-table::
   :header-rows: 1

   * - top
     - bands
     - die
     - ratio
     - die area
   * - present netlist
     - 34.56 um
     - 1,549.6 x 304.6 um
     - 5.09:1
     - +18.5%
   * - one-beat stations, one-entry merge write queues
     - 28.08 um
     - 1,549.6 x 291.6 um
     - 5.31:1
     - +13.4%

The specification's bands of at most 12 um and its ratio of 6:1, which the
floorplan check holds within 0.1, would both have to change. The one-beat
station needs the response protocol with a shared credit of ``size.rst``.
Whichever is chosen, setup on the global routes (60 to 393 ps short in every
run above) has to be closed before the detailed router is started.

What was not checked
--------------------

The trials leave the clock net unrouted. Only the runs in the route stage's
table include a clock tree, and none of them was routed in detail, so a
global route under 3,000 is the flow's condition for starting the detailed
router and not proof that it closes. The slacks on the trial's wires
(-634 ps in E0, -205 ps in E1b) are of routes that overflow and were not
analysed. The floorplan check was not run on the taller floorplans, and its
ratio would fail there. Runs far from the limit used seed 3 alone, where the
seed matters little (the merge chain runs of ``top_routing.rst`` varied by
about 1%). The route stage ran on three seeds for E1b, E1e and E5, and on
one for E1f and E6. A lower reserve over the banks was not tried,
because the overflow there disappears with the bands' own.
