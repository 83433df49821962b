Slew repair beside the bank's macros
====================================

Run 14 of the bank closes the eight pins that the sign-off run on run 13
left over the 0.25 ns slew limit (``bank_signoff.rst``). It is the flow of
commit ``df55fa2`` on the netlist of RTL ``657f8d5``, rebuilt from stage
``7_eco`` on the route of run 13, which it shares unchanged, with
``make -o build/synth/emc_bank/synth.v final-emc_bank abstract-emc_bank``
at the flow's 4 threads. The sign-off figures are from ``signoff run
signoff/emc_bank.toml --only electrical,slack,clocks,routing,placement -j 4
--out build/signoff/bank_slew``.

The failing pins
----------------

Every failing pin was the input of a buffer that the repair in ``7_eco``
had added, on a net of two pins driven by another such buffer. The two
stood within 5 um of opposite sides of the tag macros (``u_tags.*``), which
lie side by side at x 75.6 to 87.8 um and y 172.8 to 184.0 um, 2.4 um
north of the macro row. Spans are between the cells' centres. Slews are
sign-off's at SS.

.. list-table::
   :header-rows: 1

   * - pin
     - driver
     - span (um)
     - routed wire (um)
     - slew (ns)
   * - ``load_slew24489/A``
     - BUFx3, L
     - 19.8
     - 199.8
     - 0.380
   * - ``load_slew24492/A``
     - BUFx2, L
     - 21.1
     - 169.9
     - 0.369
   * - ``load_slew24494/A``
     - BUFx2, R
     - 20.4
     - 148.9
     - 0.344
   * - ``load_slew24441/A``
     - BUFx2, L
     - 20.8
     - 156.4
     - 0.303
   * - ``load_slew24429/A``
     - BUFx10, L
     - 20.4
     - 163.9
     - 0.272
   * - ``load_slew24452/A``
     - BUFx4, L
     - 22.9
     - 163.1
     - 0.262
   * - ``load_slew24445/A``
     - BUFx5, L
     - 19.7
     - 161.6
     - 0.256
   * - ``load_slew24457/A``
     - BUFx5, L
     - 21.3
     - 153.8
     - 0.253

Cause
-----

The macros block M1 to M4, and the bank routes on M2 to M5 with M5
vertical, so no wire crosses a macro from west to east. A net from one
side of the tag macros to the other must pass through the 2.4 um gap below
them or north of y 184 um. On the route that runs 13 and 14 start from, 85
wires cross the tags' middle (x 81.7 um) in the gap, about as many as its
M2 and M4 tracks hold with the kit's quarter kept back, and 92 to 114 cross
in every 4 um of height from y 184 to 220 um. The nets above took the
first free tracks, up to y 224 um, and their wires came out 7 to 10 times
their span, with 29 to 36 fF each (6.7 to 8.0 kOhm on the three measured).
With that much resistance the driver's size matters little. The BUFx10
behind ``load_slew24429/A`` left 0.272 ns, and a BUFx2 on a net of like
length 0.303 ns.

Repair estimates a new net by the shortest way round the macros. Each
round of ``7_eco`` put its buffers on the two sides of the tag macros, and
the router then took the new net round on a detour. The next round read
the detour on the extracted wires, but repair cannot place a buffer along a
routed wire, and the log says so::

  [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 11 driver(s) or their loads, such as load_slew24361/Y.

Each round left fewer pins (79, 43, 20, 12), and after the third the stage
ended with 12.

The flow's count was not the reason. The flow times SS and FF together on
its own extraction and read all 8 of sign-off's pins over the limit, 6 to
10% higher than sign-off does (0.405 ns against 0.380 ns at
``load_slew24489/A``). It also counted 4 pins that sign-off reads just
under the limit. Sign-off extracts with OpenROAD on the same rules file,
with a resistance set for each via layer, and times SS, TT and FF each in a
session of its own. Both apply the constraints' 250 ps. The two readings
differ in both directions, though (see below).

Fix
---

``7_eco`` now buffers the detoured nets before it repairs. In each round
it takes the nets of the pins over the limit on the last extraction, and
on every net of two pins whose routed wire is more than twice its span it
places a BUFx4 at the point of the wire furthest from both ends, off the
macros. The old wire is removed, and the incremental route wires both new
nets. Repair then handles the rest as before, and the rounds go on while
any pin is over, now up to six. Run 14 needed four::

  route: 7_extracted has 79 pins over their slew limit
  route: 2 detoured nets buffered
  route: 7_eco_1 has 38 pins over their slew limit
  route: 7 detoured nets buffered
  route: 7_eco_2 has 18 pins over their slew limit
  route: 7 detoured nets buffered
  route: 7_eco_3 has 8 pins over their slew limit
  route: 6 detoured nets buffered
  route: 7_eco_4 has 0 pins over their slew limit
  timing: 8_final WNS 14.0 ps, TNS 0.0 ps, hold 3.3 ps, area 22716 um2 with macros, utilization 54.7%

The 22 new buffers cut wires of 123 to 320 um: 14 on nets across the tag
macros, 5 round the queue macro and 3 on nets into the east momentum
macro's pins. A trial in a folder of its own gave the same lines, so the
stage repeats at 4 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 (before)
     - run 14 (after)
   * - pins over the slew limit, sign-off SS, TT, FF
     - 8, 5, 4
     - 0, 0, 0
   * - worst slew, sign-off SS, TT, FF
     - 0.380, 0.354, 0.341 ns (``load_slew24489/A``)
     - 0.246, 0.237, 0.234 ns (``rebuffer9621/A``)
   * - pins over the slew limit, flow
     - 12
     - 0
   * - setup slack, sign-off SS, TT, FF
     - +26.3, +155.0, +220.0 ps
     - +29.2, +153.9, +220.5 ps
   * - hold slack, sign-off SS, TT, FF
     - +25.5, +15.0, +3.4 ps
     - +25.5, +15.0, +3.3 ps
   * - setup and hold slack, flow
     - +12.7 ps, +3.3 ps
     - +14.0 ps, +3.3 ps
   * - clock arrival at SS, skew, port skew
     - 246.4 ps, 41.9 ps, 14.1 ps
     - 246.4 ps, 41.1 ps, 14.1 ps
   * - buffers added by ``7_eco``, port buffers aside
     - 153 in 3 rounds
     - 159 and 22 on detours, in 4 rounds
   * - placed cells, utilization (sign-off)
     - 59,220, 54.67%
     - 59,249, 54.68%
   * - router violations, wire length
     - 0, 746,937 um
     - 0, 746,450 um

In the sign-off run, placement, slack, clocks and routing passed all their
items. Electrical passed all of its own and failed only on the pending row
``emc_bank:electrical:slew/*``, under which nothing fails now.

What remains
------------

The worst slew is now on ``rebuffer9621/A``, an input of a net that a
CKINVDCx20 drives from below the macro row (x 78, y 84 um) to two loads
above it, with 40 fF of wire. Sign-off reads 0.246 ns there at SS, 3.7 ps
under the limit. The flow reads 0.219 ns on the same pin, so on this net
its timer is 11% lower than sign-off, while on the detoured nets it was 6
to 10% higher. The flow's count of zero therefore does not guarantee
sign-off's, and the cause of the difference was not isolated.

The other checks of sign-off were not part of this run: DRC, LVS, antenna,
power, IR drop, equivalence, structure and the gate-level runs. The
netlist differs from run 13 by buffers and resized cells, which the
equivalence check has not yet seen. The bank's LEF and timing views were
written again, but the top was not run on them, and the picture of the
routed bank is still that of run 13.
