Floorplan
=========

The block is laid out in two levels. The bank partition ``emc_bank`` is
placed once and its abstract is used eight times by the top level
``emc_top``, which sets the banks side by side in a strip between the tensor
cluster (north) and the HBM controller (south). Both levels go through the
same flow stages. The outlines below are those of the outline runs
(``runs/outline.rst``) at commit ``382c4a5``, on the netlists of RTL
``657f8d5`` (bank) and ``98860c6`` (top), and the clock tree figures are
those of run 9. The flow derives both outlines from the netlists each time it
runs, so a grown netlist gives a larger bank and a longer strip at the same
ratio.

Bank
----

Outline
~~~~~~~

The area of the bank gives 52% utilization, counted as standard cells, taps
and macros over the core, and its width gives the top's strip its 6:1.
Utilization is counted after the timing repair of placement, because that is
the layout that you carry into the clock tree. The floorplan stage finds
every area below in the netlist and the kit's views and computes the core
from them.

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - macros (eight ``fakeram_256x128``, one ``fakeram7_64x256``, two
       ``fakeram_32x46``)
     - 12,928 um²
   * - cells of the synthesized netlist (43,528 cells, 13,533 flops)
     - 7,110 um²
   * - scan swap, each flop taking its scan twin's area
     - 987 um²
   * - taps and placement repair, 7.8% of the cells as measured in run 5
     - 555 um²
   * - cells and macros after placement
     - 21,579 um²
   * - core at 52%
     - 41,498 um²

Four pairs of 2 x 16.72 um macros with an 11 um channel each are 44.44 um
wide. Each pair starts on the site grid two sites after the previous one
ends, so the macro row is 178.09 um wide. The macros block M1 to M4 and count
as wide metal, which the kit's M4 keeps 72 nm from any other metal, so the
pairs stand 110 nm apart.

The top's die is eight bank widths, seven channels and two end strips long,
and the bank height and both bands high (see Top level). At a fixed core
area a wider bank therefore gives a longer and lower strip. The floorplan
stage widens the core from the macro row one site at a time, gives each width
the least whole number of rows that holds 41,498 um², and stops at the first
width at which the strip reaches 6:1. With the top's bands of 64.8 um
together, the core is 194.83 x 213.03 um (789 rows), 16.74 um wider than the
macro row, and the die is 196.99 x 215.19 um. The placement measured 52.5%.

.. list-table::
   :header-rows: 1

   * - bank die
     - core width
     - bands, together
     - top die
     - ratio
   * - 180.25 x 235.44 um (run 9)
     - the macro row
     - 21.6 um
     - 1,549.6 x 257.0 um
     - 6.03:1
   * - 180.25 x 235.44 um
     - the macro row
     - 64.8 um
     - 1,549.6 x 300.2 um
     - 5.16:1
   * - 196.99 x 215.19 um
     - from the ratio
     - 64.8 um
     - 1,680.9 x 280.0 um
     - 6.00:1

The pair channel stays at 11 um, because the trial routes gave 12 um no gain
over 11 um once the channels hold no cells (see the runs, routing demand of
the bank).

Macros
~~~~~~

The flow finds the macros by their master and instance names, so the
hierarchy may change without a change to the scripts.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
   * - weight macro ``Wk`` (``u_macros.g_macro[k].u_weight``)
     - pair ``k`` from the west, in one row from the core's west edge,
       10 um north of its middle
     - MY, pins facing east into the pair channel
   * - momentum macro ``Mk`` (``u_macros.g_macro[k].u_momentum``)
     - 11 um east of ``Wk``
     - R0, pins facing west into the pair channel
   * - tag macros (``u_tags``)
     - back to back just above ``M1``
     - R0 and MY, pins facing out
   * - gradient queue (``u_queue``)
     - against the east edge, just above the macro row
     - R0, pins facing west

The pair channels hold no cells. The flow removes their rows and taps and
blocks them for placement, so each channel carries only its two macros' nets,
on M3 and M5, and the write multiplexers stand at the channel ends. Cells in
the channels drew the lanes' and fill buses straight across the macros, where
M2 to M4 are blocked. The macros also block M4 over their whole area and have
their pins on M4, so a wire on M5 over a macro cannot reach a pin, and the
pair buses leave through their own channel only.

The macro row sits 10 um north of the middle. The north part holds the lanes,
tables, queue and input stage, but the south part is where the fill and
write-back buses meet the AXI pins, and it was the most crowded part of the
trial routes with the row at or below the middle.

The row starts at the west edge of the core, and the 16.74 um that the core
has beyond it lie east of the last pair, under the gradient queue, with no
rows. The queue then stands over ``W3`` and leaves the north end of pair 3's
channel open, where every data macro has its clock, address and control
pins. With the row against the east edge and the spare width west of it,
the trial routes at placement were the best of four places, but the queue
covered pair 3's pins and the route stage failed, and rows in the spare
width let the placer move the tag pipeline round the end of the row and the
lanes into the short north part (see the runs, outline and outline bank).

Every macro has a keep-out of 1.08 um, where the rows are cut. Macros are
placed on a row boundary that also puts their M4 pins on the M4 tracks
(every 2.16 um in y).

Taps are placed every 25 um in each row, offset by half that in alternate
rows, with a tap at each end of every row piece. Every site must then lie
within 27 um of a tap in its own row, 3 um inside the kit's 30 um. The
flow adds a tap wherever a short row beside a macro falls outside that reach.

Pins
~~~~

The stations of the top sit above each bank, so the order along an edge is
left to the pin placer. Pins on the north and south edges are on M5, those on
the west and east edges on M4.

.. list-table::
   :header-rows: 1

   * - edge
     - stretch (share of the edge, from west)
     - ports
   * - north
     - 0 to 0.40
     - ``rsp_*``
   * - north
     - 0.40 to 0.62
     - ``lk_*``, ``cfg_*``, ``flush_*``, ``epoch_*``, ``ev_*``, ``rst_n``
   * - north
     - 0.62 to 1
     - ``gb_*``, above the gradient queue
   * - south
     - 0 to 0.50
     - ``aw_*``, ``w_*``
   * - south
     - middle
     - ``core_clk``
   * - south
     - 0.50 to 1
     - ``ar_*``, ``r_*``, ``b_*``
   * - west
     - 0.40 to 0.60 (from south)
     - ``scan_en``, ``scan_in``
   * - east
     - 0.40 to 0.60 (from south)
     - ``scan_out``

Placement
~~~~~~~~~

The bank is placed at a target density of 0.45, below the 0.6 of the first
runs, so that the parts beside the macro row keep room for the wires that
leave the channels. Placement repair runs twice, once before and once after
the first legalization, because the legalizer moves repair's buffers out of
the macro row by up to 50 um. On the present outline the bank met the slow
corner at placement with 41.2 ps to spare, and its trial route ended with
2,287 of overflow. Half of it lies along the south edge of the macro row at
the ends of the pair channels, and most of the rest along its north edge
beside the tag macros and the gradient queue. On the previous outline, run 9
gave 44.5 ps and 2,422, and a detailed route of that bank with its clock tree
ended with no violation (see the runs, routing demand of the bank). The
present outline has had no clock tree or detailed route yet.

.. figure:: emc_bank_placed.png
   :width: 50%

   The bank of run 9 after placement, on the previous outline of
   180.25 x 235.44 um, shaded by cell density. The four pair channels in the
   macro row hold no cells.

Top level
---------

Outline
~~~~~~~

The banks stand west to east, ``u_bank_0`` at the west end, with channels
of at most 12 um between them, a strip of 12 um at the west end for the ring
node and 12 um at the east end. A band of 34.56 um runs along the north edge
and one of 30.24 um along the south edge. The floorplan stage takes the
bank's size from its abstract and computes the die from it.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - bank outline
     - 196.99 x 215.19 um
   * - step between banks, on a 0.432 um grid
     - 208.66 um (channels of 11.66 um)
   * - die, 8 banks plus 105.0 um by the bank plus 64.8 um
     - 1,680.91 x 279.99 um
   * - ratio
     - 6.00:1
   * - top cells at placement
     - about 14,200 um²
   * - core outside the banks
     - about 127,300 um²

The bands are as tall as the top's routing needs. About 1,050 nets cross
each band at any point, most of them buses between the stations, the merges
and the AXI port, and the banks block M1 to M5, so these nets must keep to
the bands until they climb to M6 and M7. On the previous bank, bands of
10.8 um overflowed the trial route by 671,887, bands of 21.6 um by 73,071
and bands of 32.4 um by 1,811, against the 3,000 that the detailed router is
given. With equal bands of 32.4 um round the present bank, the north band
held nine tenths of the overflow and two of three placement seeds went over
3,000, so 2.16 um of the south band was given to the north band. The
overflow then stayed between 1,091 and 1,976 on three seeds (see the runs,
outline).

The banks are placed on a 0.432 um grid in x and a 2.16 um grid in y, where
the top's sites, rows and M5 tracks meet, so the banks' own pins and grid
stay on the top's tracks. Each band is therefore a multiple of 2.16 um.
The floorplan check holds the die to 6:1 within 0.1, the channels between
banks to 12 um, and the bands to the heights that the settings give.

The top's cells take about 11% of the core outside the banks. The channels
between the banks have rows too, but with the taller bands placement leaves
them almost empty (about 260 cells, against 12,813 with bands of 10.8 um).
When the bands were 10.8 um, closing the channels to cells took the worst
path between ``core_clk`` registers at placement from -161 ps to -694 ps in
run 5b, because the relays and the response merge could no longer sit
between the banks that they serve (see the runs, top placement).

.. figure:: emc_top_placed.png

   The top of run 9 after placement, on the previous outline with bands of
   10.8 um, shaded by cell density, with the eight bank abstracts drawn full.

Pins
~~~~

The pins follow the order agreed with the neighbours (see the integration
notes, Pin order), each bus from bit 0 in the direction of the list. The
north and south pins are on M7, the west pins on M6.

.. list-table::
   :header-rows: 1

   * - edge
     - stretch (from west or south)
     - ports, in order
   * - north
     - 0.20 to 0.50 of the edge
     - ``req_valid``, ``req_ready``, ``req_tag``, ``req_index``,
       ``grad_valid``, ``grad_ready``, ``grad_last``, ``grad_index``,
       ``grad_data``
   * - north
     - last 100 um before the north-east corner
     - ``rsp_valid``, ``rsp_ready``, ``rsp_last``, ``rsp_tag``, ``rsp_data``
   * - south
     - 0.30 to 0.497
     - the AW, W and B channels
   * - south
     - middle
     - ``core_clk``, then ``core_rst_n``
   * - south
     - 0.503 to 0.70
     - the AR and R channels
   * - west
     - 0.95 down to 0.50
     - ``ring_in_valid``, ``ring_in_frame``, ``ring_clk``, ``ring_rst_n``,
       ``ring_out_valid``, ``ring_out_frame``, north to south
   * - west
     - 0.45 down to 0.05
     - ``scan_en``, ``scan_in``, ``scan_out``, north to south

The response pins sit in the last 100 um of the north edge so that the B0
revision can move them to the east edge by rebuffering, without a new
register.

Supply grid
-----------

The bank's grid ends on M5, and its M5 straps are the bank's supply pins.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - shapes
   * - bank
     - M1, M2
     - rails of 0.018 um along the rows
   * - bank
     - M5
     - straps of 0.12 um, a VDD and VSS pair every 5.4 um, over the macros
       too; the supply pins of the bank
   * - top
     - M1, M2
     - rails of 0.018 um along the top's rows
   * - top
     - M5
     - straps of 0.12 um every 5.4 um, in the top's rows only
   * - top
     - M6, M7
     - straps of 0.544 um, a pair every 10.8 um, over the whole die; the M7
       straps are the block's supply pins, where the chip grid feeds it

The macros' M4 supply pins are reached by vias from the bank's M5 straps, and
the banks' M5 pins by vias from the top's M6 straps. The vias between M6 and
M7 are spaced at 0.34 um to keep the kit's via spacing. Each stage that adds
cells joins their supply pins again, and the grid stage fails unless both
nets are connected throughout and every macro has vias on both supplies.
The static drop (1.5% per rail at each level, with 4 mW for each 256x128 or
64x256 macro and 1 mW for each 32x46) is judged at sign-off and has not been
run yet.

Clocks
------

``core_clk`` enters each bank at the middle of its south edge, and the top
at the middle of its south edge. The top's tree is a balanced spine along the
south band to the eight bank clock pins, and the band registers hang on its
nearest branch. The insertion and skew budgets of the specification are 280 ps
and 25 ps inside the bank and 270 ps and 15 ps from the top's clock pin to the
bank pins. ``ring_clk`` enters on the west edge and drives only the ring node
at the west end.

The bank's clock tree stage estimates the tree's wires on M5, builds the
tree from SLVT buffers in clusters of at most 30 sinks, bounds the skew at
25 ps, reads the constraints again behind the tree and repairs setup and then
hold at the fast corner. In run 9 the tree's registers lie 293 to 311 ps
from the clock pin, 31 ps over the bank's budget, with 18 ps of skew (see the
runs, first clock tree of the bank).

The top's tree is built in two parts. The tree builder makes a tree for the
top's own registers with its skew bounded at 25 ps, and a spine of
``BUFx24`` buffers with equal branches feeds the eight bank pins. The
spine's nets get twice each layer's spacing, and the router keeps the spine
and the tree's trunks on M6 and M7, the layer that the tree is estimated on,
while the leaf nets take the signal layers. The earlier of the two parts is
delayed at the clock pin so that the top's registers stand 20 ps after the
banks' registers on the placement's estimates, because on the routed wires
they come out earlier (``runs/top_clock_tree.rst``, ``runs/top_spine.rst``). The tree builder may copy and
size the clock gates. The gates whose enables come from ``rsp_ready`` and the
AXI readies, the response FIFO's and the AXI queues' entry and head gates and
their copies, are then resized off the DC gates, whose enable needs about
107 ps of setup at SS against 57 to 65 ps for the others, because B0 gives
those inputs less time and may not change the gates (``runs/top_b0.rst``).
After routing, the repair stage puts one
buffer ahead of the clock pin of six clock gates whose enables repair could
not mend: the response FIFO's four entry gates, enabled from ``rsp_ready``,
and the middle relay's data gates of ports 2 and 3. A gate's enable is
checked at its own clock pin, which lies up the tree from the registers
whose mean arrival the port budgets count from, and the registers behind
these gates have the setup in hand (``runs/top_eco.rst``).

Scan
----

After the grid, every flop is swapped for the scan flop of the same size and
flavour (``DFFHQNx1`` to ``SDFHx1`` and so on) and its test enable is tied to
``scan_en``. The design has no asynchronous reset, and the kit has no scan
flop with one. After the first global placement the flops are stitched by
location: the flops of one clock are split into bands of equal count, one per
chain, and each band is ordered by nearest neighbour from its ``scan_in`` pin.
No chain ends on the first stage of a synchronizer. The scan flop has only an
inverted output, so every chain inverts at each flop.

The top's chains are stitched again once its clock tree is built, with the
flops of one clock leaf net next to each other: the leaf nets in nearest
neighbour order from the chain's ``scan_in`` pin, and the flops of each leaf
from where the last one ended. Two neighbours on one leaf share the whole
tree, so their shift path carries no derate between branches, and hold
repair of the shift paths then needs few buffers. Each chain keeps its
flops.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops
   * - bank
     - 0 to 3, ``core_clk``
     - 3,383 or 3,384 each
   * - top
     - 0 to 3
     - no top flops; each runs through the eight banks, west to east
   * - top
     - 4, ``core_clk``
     - every core register of the top
   * - top
     - 5, ``ring_clk``
     - every ring register of the top

Placement repair buffers ``scan_en`` into a tree of at most 32 loads a net.

Running the flow
----------------

The flow runs from the repository's root with ``make``. A stage runs again
when the content of its inputs changes (its scripts, the settings, the
netlist, the constraints or the stage before it), not when only their dates
change. Each stage saves a database, a DEF and a netlist under
``build/emc_bank/`` or ``build/emc_top/`` and its log under ``logs/``.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``setup-BLOCK``
     - netlist read and linked, macro count checked
   * - ``floorplan-BLOCK``
     - die, rows, macros, pins, tracks and taps
   * - ``pdn-BLOCK``
     - supply grid
   * - ``global-BLOCK``
     - scan swap, global placement, stitching and legalization; fails on an
       untimed endpoint or port
   * - ``place-BLOCK``
     - timing-driven placement, repair, detailed placement and the timing
       report at the slow corner
   * - ``route-trial-emc_bank``
     - a global route of the placed bank with the kit's 25% of each layer kept
       back, its overflow, the crowded gcells and the slack on the routed wires
   * - ``cts-BLOCK``
     - the clock tree, setup and hold repair; at the top also the spine to
       the banks and the chains stitched again by clock leaf
   * - ``route-BLOCK``
     - global routing, repair on the global routes and detailed routing; fails
       on an overflow or a slack past the level's limits, or on a violation
       left by the detailed router
   * - ``eco-BLOCK``
     - repair of slew, load, setup and hold on the extracted wires of the
       routed layout, and a route of the changed nets; at the top also a
       buffer at each port that met logic and ahead of the clock pins of the
       gates that ``late_clock_gates`` names, with the wires extracted by
       OpenROAD as at sign-off
   * - ``final-BLOCK``
     - fillers, the wiring check, ``final.def``, ``final.v``, ``final.spef``
       and the GDS
   * - ``abstract-emc_bank``
     - the bank's LEF and a timing view for each of the slow, typical and fast
       corners
   * - ``check-floorplan``, ``check-floorplan-BLOCK``
     - the floorplan and scan check, on the bank after global placement or on
       either level after placement
   * - ``pictures``
     - ``doc/emc_bank_placed.png``, ``doc/emc_top_placed.png``,
       ``doc/emc_bank_routed.png`` and ``doc/emc_top_routed.png``

A stage fails on a constraint that matches nothing, on an error of the
router, on a macro that is not fixed inside the core or that overlaps
another, and on a supply pin that the grid does not reach. You can give
another netlist with ``NETLIST_BLOCK=path`` and another build folder with
``BUILD=path``.

The check (``scripts/check_floorplan.tcl``) reads a placed DEF and the
flow's settings and prints one line for each target: utilization (52% within
3 points at the bank), the die's ratio (6:1 within 0.1 at the top),
keep-outs, pin edges, stretches and order, macro orientation, channels and
pair channels free of cells, chains (count, one clock each, no chain ending on
a synchronizer's first stage, lengths within one flop), and the top routing
layer (M5 at the bank, M7 at the top). It ends with PASS or FAIL and exits
with 0 or 1.

The runs and their results are listed in ``runs/``.
