Repair of the routed top on the sign-off's extraction
=====================================================

Runs R19 to R22 took the top of RTL ``89ae533`` from the same placement,
clock tree and routes as run R18 (``top_route.rst``) through a new repair on
the routed layout, on the views of bank run 15. Each was made by ``make`` in
the build folder of this repository with 4 threads. R19 is the flow of commit
``55fc7d7`` and R22 that of commit ``bf638a9``. R20 and R21 were steps
between them that were not committed, and each is described below by what it
lacked.

Why R18 missed at sign-off
--------------------------

Run R18 was repaired on the router's own extraction to +6.5 ps of setup and
+0.6 ps of hold, and the sign-off then found -17.4 ps and -29.9 ps
(``top_signoff.rst``). The worst hold path runs from the west relay into
bank 2, and the sign-off's parasitics bring the spine to that bank's clock
pin 38 ps later.

A first guess was the resistance of the vias. The technology LEF gives the
cut layers none, and the sign-off's extraction sets them from the kit's RC
table before it extracts. Run R19 set them in the same way before the
router's extraction. Its first extraction gave R18's slacks to the tenth of a
picosecond (-40.7 ps, -293.1 ps of TNS, -17.7 ps of hold) and the same
resistances on the spine, so the router's extraction takes its via
resistance from elsewhere, and the guess was wrong.

The two extractions were then compared net by net on the spine. Their totals
agree within 5%::

  net                           C (fF) router / sign-off   R (ohm) router / sign-off   resistors
  clkspine_root_net             39.95 / 41.42              3578.3 / 3587.8             76 / 12
  clkspine_4_0_repeater_1_net   23.19 / 23.34              1823.7 / 1828.8             38 / 5
  clkspine_4_0_repeater_2_net   29.99 / 31.44              2212.8 / 2227.1             54 / 29

but the sign-off's file splits each wire into far fewer resistors. Read into
one timing session on the same layout, the two files give these arrivals at
SS and slacks:

.. list-table::
   :header-rows: 1

   * - figure
     - router's extraction
     - sign-off's extraction (of R18)
   * - bank 2 clock pin, early:late
     - 422.1 : 476.8 ps
     - 459.4 : 517.5 ps
   * - spine stages to bank 2
     - 44.8, 43.2, 58.0, 47.4, 35.5, 35.9 ps
     - 48.9, 54.5, 62.1, 49.2, 44.8, 43.9 ps
   * - setup at SS, hold at FF
     - +4.4 ps, +4.7 ps
     - -30.3 ps, -29.9 ps

Setting the router's extraction to merge resistors up to 100 kOhm moved the
bank pins by 4.5 ps only. The sign-off's extraction is OpenROAD's, so the
repair on the routed layout and the final stage now extract with OpenROAD in
a session of their own, on a DEF of the layout, with the cut layers set
from the kit's RC table (``extract_wires`` in ``flow/lib/route.tcl``). One
extraction of the top takes about five minutes. The bank keeps the router's
extraction, on which its whole sign-off run passed (bank run 15).

Ports and the response FIFO's gates
-----------------------------------

The repair stage now also buffers every port whose net meets a cell other
than a buffer or inverter, as the bank's repair does, registers included.
The sign-off had named seven such ports on R18, among them ``core_rst_n``,
which met its synchronizer's first register directly. Ten ports were
buffered in R19 and R20.

On OpenROAD's extraction the first round of repair left the enables of the
response FIFO's four entry gates 2.6 ps short, and further rounds, with more
area allowed per picosecond, changed nothing. Each enable comes from
``rsp_ready`` through a port buffer and five gates, and its check is made at
the gate's clock pin, 505.8 ps into the tree against the registers' mean of
698.9 ps from which the 450 ps input delay counts::

  clock network delay (propagated)   698.9
  input external delay               450.0   1148.9  rsp_ready (in)
  port_buffer_9 .. rebuffer59927              1409.2  u_rsp_out.u_fifo.g_entry[2].g_gated.u_gate.u_icg/ENA
  clock network delay (propagated)   505.8   1505.8
  clock uncertainty                  -30.0
  library setup time                 -69.2
  slack                                         -2.6

The 1,056 registers behind these gates had 177 ps of setup in hand on the
paths into them, 624 ps on the paths out and 12 ps of hold on the paths in,
so the repair stage now puts one buffer ahead of each of the four gates'
clock pins before its first round, and hold repair takes care of the paths
into the entries.

Results
-------

Each run's repair stage, in order: the first extraction, each round, and the
final stage after filling, slacks on the extraction named::

  run  extraction  7_extracted      round 1          round 2          round 3          final
  R19  router      -40.7 / -17.7    -11.6 / +4.7     +4.4 / +4.7                       +4.4 / +4.7
  R20  OpenROAD    -81.4 / -47.4    -1.3 / -0.3      -0.9 / -0.2      -0.9 / -7.6      -0.9 / -7.6
  R21  OpenROAD    -81.4 / -47.4    -1.9 / +4.8      +1.4 / +4.7                       -6.2 / +4.7
  R22  OpenROAD    -81.4 / -47.4    -4.7 / -1.8      +1.3 / -2.0      +1.3 / +4.0      +1.3 / +4.0

(setup WNS at SS / hold at FF, in ps)

R20 delayed only the response FIFO's gates. The enable of the middle
relay's port 2 data gate then stayed at -0.9 ps through three rounds, and the
incremental route of the third round left a hold path from the west AXI
merge into bank 1 at -7.6 ps. R21 added the relay's gates of ports 2 and 3,
a fourth round and 4 ps of hold in hand, and met both after two rounds. Its
final stage then read -6.2 ps on the same enables of the response FIFO:
the port budgets count from the register nearest the mean clock arrival, and
the final stage had read the constraints before the extracted wires, so its
input delays counted from a register at 708.2 ps, where the repair stage's
counted from one at 698.8 ps. The sign-off reads the extracted wires first.
R22 reads the constraints again after each extraction, in both stages.

The repair of R22 added 13,144 hold buffers (12,367 in its first round) and
12 port buffers, and resized about 700 cells. The top has 116,260 cells
(check-slvt, taps and fill left out) against 109,919 in R18, with
584,564 over all levels, 1.13% of them SLVT. Its routed layout has no router
violation and no wiring fault, and the scan shift (6 of 6 chains) and the
reset X check pass on its final netlist (``gate_checks.rst``).

The bank's flow keeps the router's extraction. With the flow of commit
``55fc7d7``, in a build folder of its own, the bank came out with the same
DEF and netlist as bank run 15. Of the later changes the bank's stages see
only the wider rule for bare ports, under which no port of run 15's repaired
layout is bare, and they call the router's extraction as before. The bank was
not rebuilt with the flow of ``bf638a9``.

The sign-off of R22 is in ``top_signoff.rst``.

What this leaves
----------------

The enables of clock gates are the top's tightest paths on the extracted
wires, because a gate's check is made at its own clock pin, up the tree
from its registers. Six gates now carry a delay that was found by reading
the paths of these runs, and the list is a setting of the flow that a
changed tree may need to revise. The repair's first round adds over 12,000
hold buffers on OpenROAD's extraction. Each of the 33,623 hold buffers in
the final database of R22 was followed back to the first cell that drives
its chain and forward to the first cell it feeds:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - hold buffers
   * - the top's registers
     - a bank
     - 11,786
   * - a bank
     - the top's registers
     - 7,909
   * - the top's registers
     - the top's registers
     - 6,328
   * - an input port
     - the top's registers
     - 5,449
   * - the top's registers
     - an output port
     - 2,113
   * - an input port
     - a bank
     - 38

The largest groups run from the relays into banks 1 to 6 and from banks 2,
5 and 6 into their station and the AXI merges, 200 to 440 chains each.
Nearly 60% of the buffers sit on paths between the two levels, whose
clocks end at different points of the tree, so a better match of the top's
registers to the banks' sinks would remove most of them. OpenROAD's extraction takes about five minutes a call at the top, so the
repair stage now takes about 22 minutes in place of 2. Flat timing over both levels still misses on port
paths (``target_checks.rst``), because the trees put the banks' registers
about 60 ps after the top's.
