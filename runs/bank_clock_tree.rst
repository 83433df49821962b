First clock tree of the bank
============================

Runs 6, 6a and 6b in the table of ``README.rst``.

The bank of run 5 was given its clock tree, with the tree's wires estimated
on M5, the skew bounded at 25 ps, and the constraints read again behind the
tree so that the port budgets count from the registers' mean clock arrival.
Setup was then repaired, and hold at the fast corner with 5 ps in hand.

The first trees missed the insertion budget of 280 ps at SS. With RVT
buffers (run 6a) the tree builder put the registers 430 to 446 ps from the
clock pin, nine levels deep, and with LVT buffers (run 6) 363 to 381 ps, ten
levels deep. Both kept the skew between registers under the 25 ps bound
(15.5 and 18.7 ps). The timer's own report spreads wider, because it counts
the clock gates' pins, which the tree reaches about 200 ps before the
registers behind them, and the derates::

  timing:  200.14  400.50 latency
  timing:          200.36 skew

Hold repair then added 8,400 to 9,600 buffers, most of them on the scan
paths from one flop's output to the next one's scan input, which the
layout's constraints time at the core rate with ``scan_en`` left free. These
buffers took the bank from 52.0% to 54.2%.

Run 6b built the tree from SLVT buffers, which repair may not use, with
clusters of at most 30 sinks within 50 um. The tree is one level shallower,
and its registers lie 272 to 290 ps from the pin, 10 ps over the budget,
with 18.8 ps of skew by the tree builder and 61.3 ps between registers by
the timer with the derates. Its 660 buffers are about 1% of the bank's
cells, against the 28% that SLVT may take. Hold repair added 5,069 buffers,
and the slow corner met with 18.1 ps to spare at 53.4%. The flow keeps this
tree.

.. list-table::
   :header-rows: 1

   * - run
     - tree cells
     - register latency (tree builder)
     - setup WNS
     - hold buffers
     - utilization
   * - 6a
     - RVT
     - 430 to 446 ps
     - +15.1 ps
     - 9,620
     - 54.2%
   * - 6
     - LVT
     - 363 to 381 ps
     - +24.6 ps
     - 8,423
     - 54.0%
   * - 6b
     - SLVT, clusters of 30
     - 272 to 290 ps
     - +18.1 ps
     - 5,069
     - 53.4%

This is open: the insertion is 10 ps over the budget, and the hold buffers
on the scan paths take more than a point of utilization. The next tries are
the clock pin nearer the middle of the bank's registers, the macros' clock
pins hung on the register tree, and the scan chains ordered so that
neighbours in a chain share a leaf buffer.

Run 7 gave the bank of the 6:1 outline (177.77 x 233.55 um core, channels
free of cells, macro row 10 um north of the middle) the same tree stage. Its
registers lie 288 to 304 ps from the clock pin, 24 ps over the budget, with
16 ps of skew by the tree builder::

  [INFO CTS-0901]  Latency 287.8 - 303.8 ps, skew 16.0 ps, largest slew at a register 35.9 ps, wire 36949 um
  timing: 6_cts WNS 0.3 ps, TNS 0.0 ps, hold 7.3 ps, area 22317 um2 with macros, utilization 53.8%

The macro row now stands north of the middle, so the registers of the north
part lie further from the clock pin in the middle of the south edge, and the
tree is 14 ps later than in run 6b. Hold repair added 6,273 buffers. The tree
was left as it is for now; the tries listed above still stand.

Runs 8 and 9 placed the same netlist on outlines 0.16 and 0.32 um wider, with
the pairs one and two sites apart. Their trees put the registers 259 to
287 ps (28.0 ps of skew by the tree builder, over its 25 ps bound) and 293 to
311 ps (18.1 ps) from the pin. The insertion moves by 30 ps between
placements that differ this little, so the misses of 7 to 31 ps say more
about the tree builder's spread than about the outline. Run 9 met setup with
5.0 ps to spare and hold with 7.3 ps, at 53.7%.
