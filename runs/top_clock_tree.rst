First clock tree of the top
===========================

Run 12 in the table of ``README.rst``.

Run 12 is the flow as committed, from synthesis of RTL ``98860c6`` to the
top's clock tree, on the bank's views from its routed layout (bank run 11,
``runs/bank_route.rst``). With those views the top placed at +13.3 ps, TNS 0,
against -5.4 ps on the views from the bank's placement (run 11 of the top).
The bank's routed clock pin shows 2.6 fF and clock tree paths of 215 to
266 ps at SS, where the view from placement showed the whole unbuffered
clock net.

Tree
----

The tree is built in two parts. The banks' clock pins are taken off the
clock net, and the tree builder makes a tree for the top's 22,698 core
registers alone, with its skew bounded at 25 ps. A spine then feeds the
eight bank pins from the clock pin at the south centre: a binary tree of
``BUFx24`` buffers along the south band, with equal branches and a repeater
at least every 100 um, so that every bank pin sees the same wire and cells.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - run 12
     - budget
   * - bank clock pins, early to late
     - 321.4 to 368.9 ps, 3.9 ps apart
     - 270 ps, 15 ps of skew
   * - the top's registers, without derates
     - 691.4 to 715.9 ps, 24.5 ps apart
     - matched to the banks' registers
   * - the banks' registers, pin plus the view's 215 to 266 ps
     - about 560 to 610 ps
     - 
   * - setup WNS, TNS
     - -164.3 ps, -47,439 ps
     - 0
   * - hold WNS at FF
     - -35.0 ps
     - 0

The spine keeps the banks within 4 ps of each other, but both parts are
slow. The bank pins are reached 50 to 100 ps over the top's share, and the
register tree, which spans the whole strip and passes 126 clock gates, ends
120 to 160 ps after the banks' own registers. The sum over both levels,
about 716 ps with the late derate 752 ps, is far over the 595 ps limit, and
the skew between the banks' earliest registers and the top's latest, about
240 ps with the derates, over the 100 ps limit. The flow's clock check
(``check-clock``) judges these totals once the top is routed.

The worst setup paths after the tree:

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - cause
   * - ``grad_valid`` to the enables of the input stage's beat slot gates
     - -164.3 ps
     - a gate's enable is timed to the gate's own clock, which the tree
       reaches about 150 ps before the registers it clocks, and the input
       pin leaves 550 ps of the period
   * - the near relay and the west AXI merge into banks 0, 1 and 4
     - -115.4 to -98.6 ps
     - launched by the top's late registers into the banks' earlier ones

What follows
------------

The register tree has to come down by about 150 ps and meet the banks'
registers, and the bank's own spread (50.5 ps against its 25 ps share) has
to shrink, before the totals can pass. The next tree takes its trunk from
the spine, so that the top's registers in each bank's column hang on that
column's tap and share its wire, and the gated pin registers of the input
stage take their data through an enable instead of a gated clock. The route
of this run stops at its check of the global route, whose overflow is far
over the limit (``top_routing.rst``), so the top has no routed layout yet.

Repeater step of the spine
--------------------------

Top run 14, on the views of bank run 14 with the flow of commit
``388faac``, reached the bank pins at 328 to 376 ps (earliest and latest
arrival at SS with the derates), 58 ps over the 270 ps share at the
earliest. Each stretch of the spine between repeaters was 96 um long and
took about 40 ps, so the eight repeaters between the clock pin and bank 0
took most of the time.

Run 14a sets the step to 150 um. The longest branch then has five
repeaters 128 um apart, and each stretch takes about 48 ps. The wire of one
stretch is 1.5 kOhm and 22.8 fF on M6, so about half of that is the wire's
own delay.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14, step 100 um
     - run 14a, step 150 um
   * - bank pins, earliest to latest
     - 328 to 376 ps
     - 319 to 365 ps
   * - top registers
     - 645 to 668 ps
     - 645 to 668 ps
   * - setup and hold after the tree
     - -97.3 ps, -69.9 ps
     - -87.8 ps, -69.7 ps

The spine is still about 50 ps over its share. The rest lies in the wire's
resistance, so a wider wire on the spine is the next step. Its effect shows
only on routed or extracted wires, because the estimate after placement
takes each layer at its default width, and the top has no routed layout
yet.

Registers hung on the spine (run C1, not taken)
-----------------------------------------------

Run C1 tried to take the top's registers off the tree that spans the strip
from the clock pin. It started from the placement of run R18 (flow
``9841cab``), built the spine first, and gave each bank column a root buffer
beside its spine tap that took the clock pins of the top standing over that
column. The tree builder was then given the eight root nets, and the gated
clock nets behind the clock gates, as nets to build on. The port delay that
had matched the two parts was left out, and each column was to get buffers
ahead of its root where its registers stood early against its bank's.

.. list-table::
   :header-rows: 1

   * - figure at SS, estimated wires
     - R18
     - C1
   * - bank clock pins
     - 353 to 403 ps
     - 327 to 374 ps
   * - the top's registers
     - 668 to 687 ps
     - 524 to 918 ps
   * - the top's registers against the bank below them
     - -6.8 ps, matched at the port
     - +43 to +197 ps by column

The bank pins came 26 to 29 ps earlier without the port delay, and the spine
now also drives the column roots. The top's registers spread over 394 ps,
because a tree built on named nets does not go on through the clock gates,
so the trees behind the 1,000 or so gates were built each on its own and
were not balanced against the column trees above them. Every column ended
late against its bank, which a delay ahead of its root cannot mend. The run
was stopped after the clock tree stage, and the flow keeps the tree of R18.
Hanging the registers on the spine needs the gated trees balanced with their
column, for example by building each column from its root with the gates
under it, which the tree builder here does only from a clock's source.

A wide spine on the upper layers (runs X1 and X2, not taken)
-------------------------------------------------------------

On the sign-off parasitics of run R18 the spine reaches the bank pins at
473 to 493 ps nominal (``target_checks.rst``), against 353 to 403 ps early
to late on the estimates of the clock stage. Its wire lies on M6 as planned
(2,502 um of its 2,710 um, from the final DEF), so the extracted wire is
simply slower than the estimate. Run X1 gave the spine's nets a rule of triple width
and double spacing on M6 and M7 and kept the clock's trunks on those two
layers in the route stage. Run X2 also asked the tree builder for at most
150 um between the cells of the register tree.

.. list-table::
   :header-rows: 1

   * - figure, SS, estimated wires
     - R18
     - X1
     - X2
   * - bank pins before the match
     - about 353 to 403 ps less the port delay
     - 290 to 327 ps
     - 290 to 327 ps
   * - the top's registers
     - 668 to 687 ps
     - 668 to 687 ps
     - 668 to 687 ps
   * - spine delayed at the port to match
     - 3 buffers
     - 6 buffers
     - 6 buffers

The wide spine came about 60 ps faster, but the top's registers did not move,
so the match at the port gave the time back as delay. The bank's outputs
into the stations then launched later, and the route stage of X1 stopped at
6,142 of overflow and -122.6 ps (bank 0 to station 0) against its limits of
6,000 and -100 ps. X2 left the register tree as it was. Neither is in the
flow. The insertion over both levels is set by the top's register tree,
which has to come down by about 120 ps before a faster spine helps.
