One clock tree over both levels
===============================

Runs K1 to K14 of the top and B16 to B19 of the bank build the clock
structure of the specification's clocking section: a spine to a tap under
each bank pin, a column root in each band, delay buffers that bring every
root and bank to one arrival, and a bank tree whose leaves are brought into a
window on its extracted wires. This is the first attempt at the target as a
whole. Runs C1, X1 and X2 (``top_clock_tree.rst``) each changed one part.

Every figure is at SS, nominal, that is midway between the early and late
arrival, unless it says late. The budget is 522 to 566 ps for every sink of
both levels. Runs K1 to K13 start from the placement of top run R22 on the
views of bank run 15, and K14 from its own placement on the views of bank run
B19. The scripts of K14 are on the branch ``clock-both-levels`` (commit
``b1fce17``), because K14 was not taken into the flow (see Result).

The bank: a window for the leaves (runs B16 to B19)
---------------------------------------------------

On the extracted wires of bank run 15 the bank's 13,544 sinks lie 230.4 to
277.0 ps after its pin, 46.6 ps apart. The tree builder had put them within
23.3 ps on estimated wires. The gated leaves came out about 10 ps later than
the free ones, and both groups spread by 30 to 40 ps. So the routed repair
stage now measures each clock leaf on the extracted wires, delays the early
leaves by one more leaf buffer, resizes the leaf drivers of those that miss
by less than half a step, and swaps an RVT gate above a late leaf for SLVT.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - sinks after the stage
     - result
   * - 15
     - none
     - 230.4 to 277.0 ps, 46.6 ps apart
     - signed off
   * - B16
     - a buffer of four ahead of each early leaf, two rounds
     - 240.8 to 286.5 ps, 45.7 ps apart
     - each buffer added about 35 ps, not 15, and overshot
   * - B17
     - the leaf's own buffer (BUFx16f), two rounds
     - 236.8 to 266.8 ps after the first round
     - the second round's detailed route kept one short after three calls
   * - B18
     - B17 with resized drivers, three rounds, and faulty wires cleared
       after the third call
     - 236.8 to 266.7 ps after the first round
     - the second round's detailed route kept five violations after five
       calls
   * - B19
     - B18 in the first round only
     - 235.9 to 267.7 ps, 31.9 ps apart; setup +2.6 ps, hold +9.0 ps
     - taken

The leaf window of 22 ps is not reached: the earliest leaves stay about 5 ps
under it, because one buffer step is 16 ps and a resize moved the extremes
by less than 1 ps, and a few leaves stand above its end at the 99th
percentile. Each change of a clock leaf in the crowded bank costs the
detailed router rounds, and from the second round on it did not close. B19
keeps the bank's hold at +9.0 ps at FF, over the 6 ps that flat timing
needs.

The top: spine, column roots and matching (runs K1 to K13)
----------------------------------------------------------

K1 built one tree from each tap over its bank's pin and its column's
registers. The columns did not agree, since the tree builder delayed each
bank pin to its own column: the banks' registers ended 549 to 671 ps after
the port, the top's 595 to 697 ps. K2 gave the top's registers a root
beside each tap, and the clock gates SLVT cells. One tree from the south band
over the bank to the north band took up to 390 ps in the dense columns, so K3
gave each column a root in each band (trees of 66 to 285 ps), and K5 fed the
north root from a riser beside the tap. K4 and later runs put delay buffers
ahead of each root and bank pin, to the latest of them. K6 tried clusters of
64 sinks and changed nothing.

On the extracted wires of K7, routed with K5's tree, every sink came about
80 to 170 ps later than the stage's estimate: 840.5 ps and 220.2 ps by
``check-clock``. Three causes were found and mended in turn.

* The spine of buffers took about 300 ps to the taps at the estimate, five
  stretches of 50 to 60 ps, each mostly the buffer's own delay. Inverters
  took the taps about 52 ps sooner (K8).
* The matching sampled each root's first 300 registers in the order of a
  walk from the root, which finds the shallow branches first. Those came out
  about 150 ps before the column's mean (K9, which routed to 787.3 ps and
  190.1 ps). The sample is now even over the whole tree (K10).
* The matching's delay buffers stood on top of each other until the stage's
  legalization, which moved them and made the registers about 100 ps later
  than matched. They are now legalized after each of three passes (K12).

K9 also gave each bank its own count of 22 ps buffers, which put the bank
pins 64 ps apart. The banks are now matched as one group. K11 took the
spine's triple width away and every sink came about 120 ps later on the
estimate, so the width stays.

.. list-table::
   :header-rows: 1

   * - run
     - the top's registers, estimate after the stage
     - route stage
     - ``check-clock`` on the flow's extraction
   * - R22
     - 668 to 687 ps
     - routed
     - 807.7 ps, 214.5 ps
   * - K7
     - 597 to 643 ps
     - routed, 4,381 of overflow, final +2.0 ps and +10.4 ps
     - 840.5 ps, 220.2 ps
   * - K9
     - 547 to 591 ps
     - routed, 5,755 of overflow, final -0.6 ps and +3.9 ps
     - 787.3 ps, 190.1 ps
   * - K12
     - 562 to 596 ps
     - stopped: 6,001 of overflow against 6,000
     - 
   * - K13
     - 562 to 590 ps
     - stopped: -162.0 ps after repair against -100 ps, with the trunks
       on M4 to M7
     - 
   * - K14
     - 562 to 590 ps
     - routed, 4,886 of overflow, 0 violations; final -8.1 ps and +2.5 ps
     - 827.8 ps, 217.6 ps

K13 let the clock's trunks use M4 to M7 to relieve the north band. The
global routes then read the top's registers about 160 ps later (785 ps late
at the AXI port's queue, against 620 ps at the estimate), so the trunks keep
to M6 and M7. K14 is K12 with the overflow limit at 6,500, 10% over the
5,421 that the detailed router closed in R22.

Result
------

K14 misses both limits by about as much as R22, and its setup is 9 ps
worse, so the flow keeps the tree of R22, and the top of A0 is R22's flow on
the views of bank B19 (top run R23). The attempt found why the structure
cannot reach the window as built:

* On the extracted wires of K14 the roots and banks came out at 681 to
  713 ps, about 120 ps later than the clock tree stage's report. The stage's
  own timing after the tree builder reads the top's registers at 562 to
  590 ps, but a new session on the saved database, with the same estimate,
  reads them at 663 to 733 ps, and the extraction agrees with the new
  session within about 20 ps. So the matching, which runs in the tree
  builder's session, matches figures that are about 100 ps early, and the
  delay buffers it adds are mostly wasted.
* The bank alone needs the spine plus its own tree: about 360 ps from the
  port to a tap on the extracted wires of K14, with inverters and wide
  wires, and about 250 ps in the bank, 610 ps in all against 566 ps. The
  spine is set by its seven stages of about 50 ps each at SS, not by its
  wire.

The next attempt therefore has to shorten the spine's stages or the bank's
tree, and match on a fresh session's timing. The bank's leaf window (B19) is
taken: its sinks lie 235.9 to 267.7 ps from its pin, against 230.4 to
277.0 ps in run 15, and its hold at FF is +8.2 ps at sign-off, over the 6 ps
that flat timing needs. The whole sign-off run of B19 gave SIGNOFF PASS with
setup +29.7 ps, hold +8.2 ps, 84.15 mW and 0.935% of IR drop.

The check's figures above use the flow's own extraction of each level, which
matched the sign-off's within 1 ps on R22 (807.7 and 214.5 ps against 806.8
and 213.7 ps).
