Routing demand of the top
=========================

Runs 11g and 12 in the table of ``README.rst``.

The placement of run 11 (RTL ``98860c6``, WNS -5.4 ps placed) was given a
trial global route on M2 to M7, with a quarter of every layer kept back for
the detailed router as in the bank's trials and the unbuilt clock net left
out. The banks were their abstract views, which block M1 to M5 over the whole
outline. The script ran outside the flow, which has no routing stage for the
top yet::

  M2             1431256        900692           62.93%             9 /  0 / 157762
  M4             1496704       1010698           67.53%             9 /  0 / 151894
  M6             6436044       2414480           37.51%             7 /  0 / 220342
  M7             6415543       1812497           28.25%             0 /  6 / 171116
  Total         19171509       7379047           38.49%            25 / 16 / 738674
  route: 5_place overflow 738674, WNS -675.3 ps, TNS -1015764.7 ps on routed wires

The layout is far from routable: 738,674 of overflow, against 2,422 for a
bank that the detailed router closes. Overall usage is only 38%, so the
shortage is local. The router's report lists its first 20,000 crowded gcells
in the north band between x = 200 and 600 um and in the south band between
400 and 1,100 um, up to 24 tracks over on one gcell edge.

Cause
-----

Every cell of the top stands in the two bands, the seven 12 um channels and
the strips at either end. A count of the nets that cross a vertical line
through the middle of bank 2 (x = 450 um) with every pin in one band gave
1,115 in the north band and 1,141 in the south band, and at x = 1,300 um
917 and 583. The buses behind them are the stations' responses on their way
to the west merge, the gradient data to banks 0 to 4, and in the south the
write data of banks 0 to 3 on their way to the west AXI merge and the read
data back to them.

A band is 10.8 um high, which gives about 670 horizontal tracks on M2, M4
and M6, or 500 with the reserve. What does not fit must climb onto M6 over
the banks, the only horizontal layer there, with about 2,760 tracks over a
bank's height after the reserve for both bands together. On paper that is
room for the 2,256 nets at x = 450 um, but only if almost every long bus
leaves its band, and the band's lower layers also carry the pins of its
cells, placed at 60% density. The global router kept most of them in the
bands.

The top's size drives this. It has 39,901 cells at synthesis against the
planned 15,000 (``size.rst``), of which the response buffers of the eight
stations (8,448 flops) and the write queues of the two AXI merges (6,308
flops) are the largest parts, and its merges gather whole buses at one
point instead of passing them along a chain of stations as the plan has
them.

The flow's own routing stage of run 12, on the top with its first clock
tree and the routed bank's views, gave the same picture::

  route: 7_global overflow 655315, crowded gcells in build/emc_top/reports/7_global.congestion.rpt
  timing: 7_global WNS -761.7 ps, TNS -1455794.7 ps, hold -141.2 ps, area 355874 um2 with macros, utilization 90.2%

The router's rounds brought the overflow down from 2,642,242 after the
first routes, and most of the gain came early. A trial that allowed 250
rounds in place of the 50 of the stage was stopped after 44, at 631,466,
where the last ten rounds had gained under 1%. The stage now stops there, since repair moves cells but adds no tracks, and
an overflow more than ten times the limit of 3,000 that the detailed router
is given is not worth its time.

Merge chains
------------

A variant of the top's RTL with the merges as chains was built and tried,
and not kept. A node above every second bank merged its two stations with
the chain from the west, and the AXI requests ran the same way from both
ends towards the port. The testbench passed with every hit at 13 cycles or
less, and the mutants met their bars (26 of 30, 16 of 20). The figures, from
the same flow with the stitch mended as above:

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - chains
   * - cells, registers at synthesis
     - 39,901, 22,892
     - 48,033, 27,808
   * - nets crossing x = 450 um, north and south
     - 1,115, 1,141
     - 968, 961
   * - trial overflow, seeds 3, 1, 2
     - 738,674
     - 581,909, 582,101, 575,356
   * - placed WNS, seeds 3, 1, 2
     - -5.4 ps
     - -118.1, -101.1, -182.9 ps

The chains cut the overflow by a fifth and added a fifth to the cells, over
the sign-off command's bar for the top's size, so the layout stayed far from
routable. About 570 nets a band at x = 450 um belong to the chains and the
request and gradient buses themselves; the rest come from the cells that
placement spreads along the bands.

Routes over the banks
---------------------

The plan routes the top's east-west buses over the banks on M6, where a bank
offers about 2,450 usable horizontal tracks, so a band of 10.8 um should not
have to carry them. The guides of a trial global route on the placement of
run 13 (the committed flow and netlist, 671,887 of overflow) show that the
router does take that way: 17,185 nets have M6 or M7 guides more than 5 um
inside a bank's outline, and more than half of all M6 guide area lies over
the banks. A second trial held every net whose pins span more than 60 um
(29,314 nets) to M6 and M7 with the router's per-net layer setting, and the
overflow only fell to 615,397::

  M2             1432090        839196           58.60%             9 /  0 / 125196
  M4             1496704        933367           62.36%             8 /  0 / 118093
  M6             6436044       2534301           39.38%             7 /  0 / 195860
  M7             6415543       2100056           32.73%             0 /  5 / 153382
  Total         19172343       7207327           37.59%            24 / 13 / 615397

The crowded gcells of that trial lie in the bands and at the bands' inner
edges (y = 10 to 20 um and 230 to 250 um), where vertical congestion now
gathers. A net that leaves a band for the M6 tracks over a bank must climb on
M7, the only vertical layer over the banks, across the band's edge, at both
of its ends. About 12 usable M7 tracks cross each micron of that edge, fewer
where the top's M7 straps and pins stand, and the nets of the bands need more
crossings than that. The tracks over the banks are there, but the way onto
them is as narrow as the band, so the band's height decides the overflow. The
measurements of ``top_demand.rst`` agree: taller bands close the overflow
where cutting the stations' and AXI queues' buffers does not.

What follows
------------

No detailed routing of the top was attempted, so the top has no routed
layout or GDS yet. The band height decides the overflow (``top_demand.rst``),
and bands of 32.4 um keep the strip at 6:1 only with a wider and shorter
bank, which the floorplan change in ``outline.rst`` tries. That change
re-hardens the bank, and its review is in ``doc/design_review.rst``.
