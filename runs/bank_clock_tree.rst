First clock tree of the bank
============================

Runs 6 and 6a in the table of ``README.rst``.

The bank of run 5 was given its clock tree, with the tree's wires estimated
on M5, the skew bounded at 25 ps, and the constraints read again behind the
tree so that the port budgets count from the registers' mean clock arrival.
Setup was then repaired, and hold at the fast corner with 5 ps in hand.

The tree missed both of the bank's budgets (280 ps of insertion and 25 ps of
skew at SS). With RVT buffers (run 6a) the tree builder reported its
registers 430 to 446 ps from the clock pin, nine levels deep. With LVT
buffers (run 6) the registers lie 363 to 381 ps from the pin, ten levels
deep. Counted with the derates over every sink, the clock gates included,
the spread is larger still::

  timing:  200.14  400.50 latency
  timing:          200.36 skew
  timing:  235.88 setup skew

The early sinks are the clock gates of the response and lane registers and
the flops behind them, which the tree reaches about 200 ps before the last
ungated register. Hold repair then added 8,400 to 9,600 buffers, most of them on
the scan paths from one flop's output to the next one's scan input, which
the layout's constraints time at the core rate with ``scan_en`` left free.
These buffers took the bank from 52.0% to 54.2%.

.. list-table::
   :header-rows: 1

   * - run
     - tree cells
     - register latency (tree builder)
     - spread with derates
     - setup WNS
     - hold buffers
     - utilization
   * - 6a
     - RVT, 855 buffers
     - 430 to 446 ps
     - 253 ps
     - +15.1 ps
     - 9,620
     - 54.2%
   * - 6
     - LVT, 682 buffers
     - 363 to 381 ps
     - 200 ps
     - +24.6 ps
     - 8,423
     - 54.0%

This is open. The next tries are a shallower tree (larger clusters under
stronger leaf buffers), the gated branches balanced against the rest, the
macros' clock pins hung on the register tree, and the scan paths ordered
so that neighbours in a chain share a leaf buffer.
