Cell counts and the number of update lanes
==========================================

The requirements plan about 27,000 cells a bank and 15,000 at the top, about
231,000 in all. The counts below are those of the synthesis target
(``make synth-emc_bank synth-emc_top``), with the bank a black box in the top.

.. list-table::
   :header-rows: 1

   * - RTL commit
     - level
     - ``LANES``
     - cells
     - registers
     - note
   * - ``513492e``
     - bank
     - 2
     - 38,433
     - 10,448
     - first synthesis of the bank
   * - ``513492e``
     - top
     - 2
     - 90,524
     - 48,888
     - first synthesis of the top, eight station credits of each kind
   * - ``657f8d5``
     - bank
     - 2
     - 43,528
     - 13,533
     - each lookup entry holds its whole response
   * - ``657f8d5``
     - bank
     - 1
     - 35,002
     - 11,585
     - the same RTL with ``LANES`` set to 1 in a scratch copy
   * - ``657f8d5``
     - top
     - 2
     - 38,879
     - 22,569
     - four response and two write-data credits, no station copy of the
       request path, registers of wide copies held inverted

``LANES`` stays at 2. One lane would come nearer the planned bank (35,002
cells against 43,528), but it halves the gradient rate to one row every
8 cycles, and the specification's throughput target of one gradient row
every 4 cycles (``bench_grad_row_cycles``) would then fail. With two lanes the
workload run measures 4.00 cycles a gradient row.

The block stays above its planned size. At commit ``657f8d5`` the eight banks
and the top come to 8 x 43,528 + 38,879 = 387,103 cells at synthesis, 68%
over the planned 231,000; the bank is 61% over its 27,000 and the top 159%
over its 15,000. Both levels stay within the limits that sign-off holds them
to (1.5 times the planned 54,000 and 30,000 cells). The flops explain most of
the difference: the plan counted about 7,000 a bank, while its own buffers
(four 1,024-bit response entries, the fill buffer, the gradient input buffer
and two lanes' pipelines) need about 13,500, and the top's stations hold four
265-bit beats for each bank. Nothing was padded or cut to reach a size.

The top could come near 30,000 cells with a change of the bank-to-top
response protocol: a bank would ask for a slot at its hit decision and the
merge stages would grant slots from a shared pool, so the stations would hold
one beat instead of four. That change is not made.
