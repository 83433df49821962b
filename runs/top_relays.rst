Top with three relays, and where its stage registers stand
==========================================================

These runs took the top of RTL ``171d3cc`` through its clock tree and route
stages on the views of bank run 15. That RTL replaces the near relay, whose
one register drove the beat bus to banks 0 to 4, by a west relay for banks 0
to 3 and a middle relay for bank 4 that feeds the far relay, and gives the
read data of the farther bank pair of each AXI half a register between its
two banks (``doc/design_review.rst``, review of the relays). The runs then
tried to hold the stage registers of the long buses where their hops meet,
first by fixing them in place and then by a placement that spreads cells
away from crowded bins.

How the runs were made
----------------------

The top is the synthesis target's netlist of RTL ``171d3cc`` (41,154 cells,
23,543 flops) in runs R1 to R12c and of RTL ``89ae533`` (44,471 cells,
26,151 flops) from run R13a on, placed at 4 threads with seed 3 unless the
table says otherwise. The bank views are those written from the routed bank of run 15
(``outline_bank.rst``). Run R1 is the flow of ``6122243`` unchanged, and run R13a is the flow of
``4df3b60``, which the build folder of this repository repeats with the same
figures. The
later runs were each made in a build folder of their own from a copy of the
flow with the change the table gives. All of them stop at the route stage,
whose limits are an overflow of 3,000 and a slack of -25 ps.

The RTL change
--------------

Run R1 against run F0 of ``top_fences.rst``, which had the same flow and the
near relay:

.. list-table::
   :header-rows: 1

   * - run
     - placed (ps)
     - after the tree (ps)
     - overflow after repair
     - WNS after repair (ps)
     - TNS after repair (ps)
     - hold (ps)
   * - F0, near relay
     - +11.7
     - -75.7
     - 3,152
     - -210.3
     - -112,528.9
     - -39.7
   * - R1, three relays
     - +25.4
     - +12.1
     - 5,482
     - -106.3
     - -3,310.1
     - -45.3

The failing paths of run F0 from the near relay and the AXI merges' read
registers are gone. What is left in R1 comes from where the placer put the
registers, not from the register structure::

  -106.3  u_relay_west.data_n[46]  -> u_bank_0                  (relay at x = 791 um)
   -86.7  rsp_ready                -> u_rsp_out ... u_icg        (FIFO at x = 1,241 um)
   -58.4  u_bank_0                 -> g_station[0] ... value[143] (station at x = 576 um)

The placer puts a register that drives several banks next to its single
driver, because the wire length of its output net is the same anywhere
inside the span of the banks' pins. The west relay's data therefore stood at
the input stage (x = 791 um), 620 um from bank 0's data pins, and the far
relay's at x = 1,136 um. The stations of banks 0 to 3 all stood together at
x = 525 to 650 um beside the west merge, and the output FIFO 350 um from its
pins. The overflow gathers there: 3,347 in the north band at x = 500 to
600 um, where the four stations (4,216 flops) and their multiplexers meet
the relay's buses, and about 1,450 in the south band at the two AXI merges.

Fixed register blocks
---------------------

Runs R2 to R8 fixed chosen flops in blocks of rows before global placement,
each block centred where its hops are about 400 um long (a table of
patterns, bands, centres and widths in the top's settings, and a procedure in
its placement script that fills the rows from the bank edge with one flop in
every few sites).

.. list-table::
   :header-rows: 1

   * - run
     - blocks fixed
     - placed, after the tree (ps)
     - overflow
     - WNS (ps)
   * - R2
     - stations, chain queues, relays, output FIFO, AXI read registers; one
       flop in two sites
     - +60.0, +6.8
     - 203,851 on the first global route
     - -470.3
   * - R3
     - relays, output FIFO, AXI read registers; one in three
     - +71.0, +10.1
     - 56,906 on the first global route
     - -696.4
   * - R4
     - as R3, with station 0 and the two chain queues; one in four
     - +70.2, +2.0
     - about 35,400, stopped during the global route
     - not reached
   * - R5a
     - as R4, with stations 0 to 3 side by side
     - -0.9, -99.0
     - 201,618 on the first global route
     - -414.4
   * - R5b
     - the three relays only
     - -1.5, -52.8
     - 22,079 after repair
     - -170.8
   * - R6a
     - as R5b, the blocks kept out of the banks' halo
     - +52.9, +6.5
     - 48,756 after repair
     - -397.2
   * - R6b
     - as R4, outside the halo
     - +64.7, +9.1
     - 33,976 on the first global route
     - -486.5

In runs R2 to R5b the blocks started in the first row above the bank, inside
the 1.08 um halo that the placer keeps free for the banks' pins, and from R6
on they were kept out of it. Neither way worked. A fixed block takes the
place that the placer would otherwise give to the multiplexers and buffers
around its flops. In R6a the fixed west relay at x = 470 to 510 um pushed the
stations of banks 0 to 3 into x = 510 to 640 um, and the north band there
overflowed by 34,783, almost all of it horizontal.

Spreading the placement
-----------------------

Runs R7a to R8b turned on the placer's routability mode in both global
placements (cells in crowded bins are inflated and spread), and R7b to R8b
also lowered the target density from 0.60 to 0.45.

.. list-table::
   :header-rows: 1

   * - run
     - change from R1
     - placed, after the tree (ps)
     - overflow after repair
     - WNS, TNS after repair (ps)
     - hold (ps)
   * - R7a
     - routability mode
     - +23.8, +3.1
     - 3,725
     - -291.8, -85,675.2
     - -39.1
   * - R7b
     - routability mode, density 0.45
     - +55.0, +9.7
     - 4,004
     - -56.7, -1,061.2
     - -5.2
   * - R7c
     - as R7b, the three relays fixed in the rows along the die's edge
     - +48.6, +5.5
     - 8,880
     - -63.9, -1,018.9
     - -46.2
   * - R8a
     - as R7b, the middle and far relays fixed
     - +29.5, +3.0
     - 5,925
     - -179.5, -7,184.4
     - -15.2
   * - R8b
     - as R8a, with the west relay fixed at x = 410 to 440 um
     - +39.9, +3.4
     - 6,036
     - -95.7, -2,800.1
     - -47.7

R7b is the best of these. Its worst paths are still the relays' hops to the
end banks and bank 0's hop to its station::

  -56.7  u_relay_far.lk_row_n[3]   -> u_bank_7   (far relay at x = 1,068 um)
  -56.6  u_relay_west.data_n[119]  -> u_bank_0   (west relay at x = 793 um)
  -44.7  u_bank_0                  -> g_axi_merge[0] ... g_read[0].released
  -40.1  u_bank_0                  -> g_station[0] ... value[164]

Of its overflow, 2,033 lies in the north band at x = 400 to 650 um, round
the stations of banks 0 to 3, and 986 in the south band at the two AXI
merges.
Fixing the relays where their hops are shortest (R7c, R8a, R8b) mends their
paths but moves the congestion and the failing paths elsewhere. With the
west relay west of the stations (R8b), the input stage's dispatch logic and
375 um of wire miss by 95.7 ps; with the far relay fixed over bank 6 (R8a),
the east band crowds round it and bank 7's AXI requests miss by 162 ps.

Seeds and density
-----------------

Runs R9a to R10c kept the routability mode and varied the seed and the
density, with and without the relays fixed.

.. list-table::
   :header-rows: 1

   * - run
     - change from R7b
     - overflow after repair
     - WNS, TNS after repair (ps)
   * - R9a
     - seed 1
     - 3,962
     - -156.1, -23,574.9
   * - R9b
     - seed 2
     - 2,966
     - -126.8, -4,510.9
   * - R9c
     - density 0.35
     - 1,133
     - -172.1, -32,970.4
   * - R10a
     - density 0.35, the three relays fixed
     - 7,364
     - -121.6, -6,032.0
   * - R10b
     - density 0.40, the three relays fixed
     - 4,934
     - -199.6, -9,072.1
   * - R10c
     - density 0.35, the relays fixed along the die's edge
     - 3,676
     - -102.5, -2,687.2

A lower density brings the overflow down, but the relays' hops to banks 0
and 7 then miss by 100 to 170 ps, and the top's registers stand anywhere
from 546 to 751 ps after the clock port while the banks' registers stand
about 600 ps after it, so the slack after the tree moves with them.

Matched clock and a copy for each bank
--------------------------------------

Two changes followed. The clock tree stage now measures the mean clock
arrival at a sample of the top's registers against that of the banks'
registers (the bank pins' arrival and the 244 ps that the bank's view gives
from its pin to its registers) and delays the early side by a chain of
clock buffers at the port, to within 10 ps. And the RTL of ``89ae533``
gives each bank a copy of its relay's registers, so that each copy drives one
bank and the placer can put it anywhere on that bank's way. That adds 2,608
flops (44,471 cells, 26,151 flops).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - density, seed
     - clock offset before and after matching (ps)
     - overflow after repair
     - WNS, TNS after repair (ps)
     - hold (ps)
   * - R11
     - ``171d3cc``
     - 0.45, 3
     - -7.2, none needed
     - 4,004
     - -56.7, -1,061.2
     - -5.2
   * - R12a
     - ``171d3cc``
     - 0.35, 3
     - +93.3, +9.8 (spine delayed)
     - 1,641
     - -140.7, -15,184.8
     - -30.0
   * - R12b
     - ``171d3cc``
     - 0.40, 3
     - +44.1, +2.1
     - 1,595
     - -145.0, -14,217.3
     - -24.4
   * - R12c
     - ``171d3cc``
     - 0.45, 4
     - -34.4, -8.6 (registers delayed)
     - 2,269
     - -157.6, -14,248.7
     - -16.6
   * - R13a
     - ``89ae533``
     - 0.45, 3
     - +56.1, -6.8
     - 4,035
     - -41.2, -215.5
     - -12.1
   * - R13b
     - ``89ae533``
     - 0.40, 3
     - -25.0, -2.7
     - 3,663
     - -101.1, -2,059.2
     - -22.3
   * - R13c
     - ``89ae533``
     - 0.45, 2
     - +97.4, -6.7
     - 4,904
     - -65.9, -273.9
     - -12.5

With the copies the relays' hops leave the list of failing paths, except one
valid of the far relay's copy for bank 7. In R13a what is left after repair
is::

  -41.2  u_relay_far.lk_valid[2]   -> u_bank_7
  -27.6  rsp_ready                 -> u_rsp_out ... g_entry[0] ... u_icg
  -15.7  axi_wready                -> u_axi_port ... u_w_queue ... u_icg
  -12.1  g_station[2] ... value[65] -> g_station[1] ... value[43]   (hold)

The output FIFO stands beside the east merge, about 250 um west of the
response pins whose ready reads it directly. Of the overflow of R13a, 2,878
lies in the north band at x = 400 to 650 um, round the stations of banks 0
to 3, and 497 in the south band at the east AXI merge.

Runs R14a to R14c fixed the output FIFO by its pins, one flop in four sites,
at densities of 0.45, 0.35 and 0.40. The ready paths then pass, but the
north-east corner overflows by 600 to 1,140, and the totals are 4,626, 6,300
and 5,356 at -60.5, -45.3 and -37.8 ps.

Runs R15a to R15c tried the copies at a density of 0.35 (5,297 of overflow,
-73.0 ps), with seed 4 (4,547, -61.3 ps), and with the output FIFO fixed at
one flop in six sites over 100 um (5,895, -90.9 ps). None came under either
limit.

Runs R16a to R16c gave the placer's routability mode more to do: the global
router in place of its own estimate of congestion (R16a, the same placement
and result as R13a), a lower target and a larger inflation of crowded cells
(R16b, 5,119 of overflow and -103.4 ps), and both (R16c, the same as R16b).

Runs R17a to R17c padded cells before both global placements, to thin the
pins round the stations: one site on each side of every station cell
(R17a, 3,394 of overflow, -50.3 ps, TNS -3,468.1 ps, hold -25.9 ps), two
sites (R17b, 6,436 and -56.5 ps), and one site on each side of every cell
(R17c, 5,976 and -47.6 ps). R17a comes nearest the overflow limit, but with
a tenfold TNS and a hold miss of 25.9 ps, on one seed, so the flow does not
take it.

What the runs say
-----------------

The relay change removes the failing structure that run F0 showed. The
placer then puts a register that drives several banks next to its single
driver, so a copy for each bank is what lets each hop be about as long as
the plan says. Fixing registers in place in this top crowds the bands more
than it helps, because the four stations of banks 0 to 3 and their
multiplexers (4,216 flops) stand together beside the west merge, and every
other block near them pushes them closer. The flow keeps the routability
mode, the density of 0.45, the clock matching and no fixed blocks, which
gives run R13a: 4,035 of overflow and -41.2 ps after repair. The route stage
still stops, on both limits.

The overflow is local. It sits round the stations of banks 0 to 3 and the
east AXI merge. With the relays of ``171d3cc`` a lower density brought it
under the limit at the cost of longer hops (R9c, R12a, R12b), and with the
copies it did not (R13b, R15a).

What was not checked
--------------------

No run reached the detailed router. The bank views are those of the routed
bank of run 15, so the slacks across the boundary are estimates on the
global routes. The clock matching takes the middle of the bank's range of
internal insertion, so the spread inside the banks (215 to 272 ps) is not
matched, and the top's spine is still over its share (bank pins 340 to
390 ps at SS).
