Lookup rates outside the even case
==================================

Interface states the throughput for lookups and gradient rows spread evenly
over the banks, to rows without a gradient row in flight. This run measures
two kinds of traffic outside that case, so that the same paragraph can give
their rates. It is the testbench of commit ``c884f97`` on the RTL of commit
``bef4637`` (``LANES`` at 2), with ``lookup_rates.patch`` applied to a copy.
The patch replaces the three cases of ``test=throughput`` with two, widens
the measured window from 400 to 6,000 response rows (24,000 cycles and
more) and raises the settle bound to 100,000 cycles:

- ``random``: lookups alone with ``req_valid`` held at 1, each to a resident
  row of a bank drawn at random (``$urandom``).
- ``trail``: gradient rows back to back with the banks in turn, 0 to 7, over
  48 resident rows, each bank's six rows in turn, so that a row's gradient
  rows come 192 cycles apart, and after each a lookup of the same row that is
  offered only once that row's first beat has been accepted.

Each was run with the simulator on seeds 1 to 6::

  poppy sim -f files.f --top emc_tb --timescale 1ns/1ps --threads 2 --seed N +test=throughput +seed=N

Results
-------

.. list-table::
   :header-rows: 1

   * - case
     - cycles per response row
     - lookups every 4 cycles
     - worst wait (cycles)
   * - ``random``, seeds 1 to 6
     - 4.063 to 4.079
     - 0.981 to 0.984
     - 612 to 1,357
   * - ``trail``, seeds 1 to 6
     - 4.000
     - 1.000
     - 67

In ``trail`` each of the 6,140 lookups was accepted 1 to 31 cycles after its
row's first beat, so each met its row's update in flight. Every run of
``random`` reports the testbench's own error for a rate over 4.01 cycles a
row, which Interface does not promise for that traffic. Every lookup of both
cases hit, and the memory matched the model after the closing flush.

An earlier form of ``trail`` offered each lookup without waiting for its
row's first beat. The lookup link then ran ahead of the gradient link, and
only 1 of 6,139 lookups came after its row's gradient row, so that form
measured nothing of the kind and was replaced.
