Power and static IR drop of the top
===================================

The locked limits of the top no longer give a power for the SRAMs, which are
macros of the bank, so the sign-off command now counts each bank with the
power of its own whole run and judges the top's power and IR drop. The
supply feed points are those of the integration notes: each net's M7 straps
of the top crossed with the chip's M8 straps of that net, 43.2 um apart,
930 points a net (``signoff/emc_top.power.toml``, written by
``scripts/power_sources.py`` from the top's grid).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top run R22, bank run 15
     - top run R23, bank run B19
   * - power at TT, the workload's activity
     - 698.92 mW (each bank 83.68 mW)
     - 700.63 mW (each bank 84.15 mW)
   * - the command's IR drop, VDD and VSS
     - 6.80% and 6.15% (47.6 and 43.0 mV)
     - 6.84% and 6.18% (47.9 and 43.3 mV)
   * - the project's mesh check, worst node, VDD and VSS
     - 2.65% and 1.85%
     - 2.36% and 2.04%
   * - the mesh check at a bank's M5 pins, VDD and VSS
     - 1.94% and 1.65%
     - 1.83% and 1.66%
   * - the bank's own drop, at its level
     - 0.935%
     - 0.935%
   * - sum per rail at the bank's cells, against 3%
     - 2.87% and 2.58%
     - 2.77% and 2.59%

The power check passes on R23, and its pending row is removed. The IR drop
is over the top's 1.5% share by both readings, so ``emc_top:ir`` stays
pending. Where a bank's cells draw, the two levels' drops add up to less
than the 3% of the specification by the mesh check, but each level is held
to its own share, and the top's own cells in the north band see 2.36%
before the drop of their own rows below M6.

The command's worst node
------------------------

In the command's own report (``ir/VDD.voltage.csv``) each bank is one node
at its middle, on M1, and the eight worst nodes of the die are these eight,
for example::

  u_bank_2,VDD,M1,525.0480,137.8420,0.652129

The bank's LEF gives it 37 VDD and 37 VSS straps on M5 across its height,
which the top's M6 straps cross about 20 times each, so the bank draws its
current over some 740 crossings a net, not at one point. Drawn at one node,
its 120 mA sink through the few straps around that node. The next worst
nodes are the top's own cells in the channels beside the banks at the same
height (24.5 mV on VDD at x = 1,470.8 um on R22), which share that sag. So
the command's figure overstates the drop of a bank's supply.

The mesh check
--------------

``scripts/top_grid_drop.py`` solves the top's M6 and M7 straps of one net
and the vias between them by conjugate gradients, with the feed points held
at the supply. It draws each bank's current evenly over the M6 nodes of its
footprint and adds the drop of one V5 cut at each crossing with the bank's
M5 straps, and draws each of the top's own cells at the M6 node nearest it,
with the powers of the command's ``power/instances.tsv``. Resistances are
the kit's (0.38 and 0.401 ohm a square on M6 and M7, 8.2 and 11.8 ohm a cut
on V6 and V5). It leaves out the top's own rows below M6, whose drop the
bank's check sees in the same kind of grid at 0.935%, and it was seen to fail
on a missing input and on both nets of both layouts::

  grid: VDD 155 M7 straps of 0.544 um, 26 M6 straps of 0.544 um, 0.586 ohm a crossing
  grid: 930 feed points
  grid: 8 banks of 84.15 mW, each over 360 crossings
  grid: the top's own cells draw 27.40 mW
  grid: worst node on M6 at (741.5, 277.1) um
  grid: VDD worst 16.50 mV in the mesh, 12.82 mV at a bank's M5 pins with 1.92 mV in V5, 2.358% of 0.7 V, limit 1.5%
  grid: FAIL VDD drop 2.358% over 1.5%

Its first reading missed a quarter of the top's own power, because the
DEF's instance names keep the escapes of the netlist and the power list's
do not. Both are now read without them, and the figures above are from the
corrected script.

At the banks the drop sits in the M7 straps: a strap of 0.544 um carries
the current of the banks below it up to 21.6 um to the nearest chip strap of
its net. The worst node is the input stage's corner of the north band, 40 um
above the last VDD chip strap, where the top's densest cells draw.
Wider or closer M7 straps, or a chip grid at half the pitch, would bring it
under 1.5%. Neither has been tried.

The power figures rest on the specification's macro power and typical-only
SRAM views, so they are estimates.
