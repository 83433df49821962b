Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who were given only the requirements and the plan. Each finding came
with a concrete case that fails, and each was fixed in the plan, which is now
the `Specification <specification.html>`_. The later cases R2-1 to R2-6 were
found by reading the plan and the requirements, and each is covered as the
table says.

A finding is high when its case gives wrong data, a lost transfer or a hang,
and medium when it misses a target or breaks a rule at the ports.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A lookup held at the top for lack of a credit is overtaken by a
       gradient row for the same row that was accepted a cycle later. The
       lookup returns the update, or half old and half new data.
     - high
     - Per bank, both links are forwarded in acceptance order. A lookup credit
       is a free response entry. A lookup is a pending reader until its last
       read, and a later row's lane writes to that line wait.
     - ``test=ordering``, messages model
   * - DR-2
     - Two lookups to an uncached row, one cycle apart. The second hits the
       new way before its fill, or allocates a second copy of the row. A
       gradient row during the fill is overwritten by it.
     - high
     - Every request is checked against the miss table with the in-flight
       check. Ways have a fill-pending state. A lookup waits for the fill, a
       gradient row joins it, and allocations are bypassed to later requests.
     - ``test=ordering``, messages model
   * - DR-3
     - Holding a whole later row behind a lookup, a queue head waiting for a
       fill, queue port conflicts and fill writes each cost lane cycles. At a
       rate with no margin they are never made up, and the gradient link
       stalls.
     - medium
     - Only the later row's writes wait. The lanes pass a row that waits for a
       fill, read gradient beats one word ahead and have priority at the macro
       ports. Fill beats are buffered.
     - ``test=workload`` (``grad_row_cycles``, with repeated rows and
       lookups to the same rows)
   * - DR-4
     - Write-backs of banks 1 and 2 fill the W chain, and bank 0's fetch AR
       reaches the port before its victim's W.
     - medium
     - The arbiter holds a bank's AR until that bank's earlier write bursts
       have passed ``axi_wlast`` at the port (extended by R2-6).
     - ``test=axi`` (three banks evicting at once, with a check at the
       port), messages model
   * - DR-5
     - A ``beta`` or ``eta`` write reaches the core in the middle of a row, so
       one row mixes two coefficients. Separate writes also give rows a pair
       that was never set.
     - medium
     - A shadow pair is committed as one access. Each row carries the epoch of
       its first beat, and a bank holds two pairs.
     - ``test=commit``, messages model
   * - DR-6
     - With toggle handshakes, a reset of one domain leaves the toggles
       unequal. A ring reset after an odd number of writes starts a flush or
       overwrites ``beta``, and a core reset blocks the first access.
     - high
     - Registers live in the core domain. One access crosses at a time as a
       four-phase handshake. Each reset is synchronized into the other domain
       and cancels the access at both ends.
     - ``test=ring_reset``, ``test=core_reset`` (after odd and even write
       counts, with a flush crossing)
   * - DR-7
     - Behind a plain synchronizer, ``req_ready``, ``grad_ready`` and the AXI
       valids stay active for three edges after ``core_rst_n`` falls, so the
       block accepts requests in reset.
     - high
     - The synchronizer output closes every valid and ready output of its
       domain (made register-driven by R2-3).
     - ``test=core_reset``, ``test=ring_reset``, on the RTL and the netlist
   * - DR-8
     - A flush arrives after beat 1 of a gradient row. The link is held, beats
       2 to 4 never arrive, the bank cannot drain, and the flush never ends.
     - high
     - The flush takes effect at a row boundary. A second flush command is
       refused while one runs.
     - ``test=flush`` (at each beat offset), messages model
   * - DR-9
     - A registered ``rsp_ready`` makes ``rsp_valid`` drop after every beat,
       so a response takes 8 cycles and the lookup rate halves. The AXI
       readies slow write-backs the same way.
     - high
     - The ready inputs read a FIFO next to their pins directly, and the
       stations behind it forward against its credits.
     - ``test=workload`` (``lookup_row_cycles``), sign-off timing of the
       ready paths
   * - DR-10
     - Insertion budgets of 300 + 280 ps give 609 ps with the 5% derate, over
       595 ps. Skew budgets of 40 + 30 ps give about 124 ps between the end
       banks.
     - medium
     - Nominal budgets of 280 ps and 25 ps in the bank and 270 ps and 15 ps
       in the top, with the derates in the sum.
     - clock budget script on both levels, after clock tree synthesis and
       after routing
   * - DR-11
     - One synchronized reset net reaches flops 900 um away with a fan-out of
       tens of thousands, about 1,000 to 1,050 ps at SS in a 1,000 ps cycle.
       The release lands in different cycles in different flops.
     - medium
     - The reset is pipelined with equal depth to every bank, and the ports
       open when the release has reached the last stage.
     - ``test=core_reset`` (access in the first cycle after release at both
       end banks), flat timing script (no exception on the reset net)
   * - DR-12
     - An in-flight table of 18 entries sees only rows in the queue and the
       lanes. A 19th gradient row waits unseen in the input buffer, and a
       lookup right behind it returns weights without its update.
     - medium
     - A gradient credit is a queue slot, kept until the row's last lane
       write, so every accepted row is in the table from its first beat.
     - ``test=ordering`` (twenty rows to one bank, then a lookup to the last)
   * - R2-1
     - A second commit follows the first while rows of the old epoch are still
       queued. It rewrites the pair slot that those rows use, and they are
       updated with the wrong coefficients.
     - high
     - A commit waits with ``COMMIT_BUSY`` until no accepted row carries the
       previous epoch. A commit while one waits is refused with status 10.
     - ``test=commit``, messages model
   * - R2-2
     - A core reset arrives in the middle of a gradient row. The block counts
       beats from zero again while the tensor cluster sends the rest of the
       row, so every later row is framed wrongly.
     - high
     - The core reset also resets the tensor cluster's link ends and the HBM
       controller's port. The next gradient beat after reset is a first beat.
     - ``test=core_reset``
   * - R2-3
     - A reset gate that follows the pin asynchronously changes valid and
       ready outputs between clock edges, so a neighbour samples a partial
       transfer. ASAP7 also has no scan flop with an asynchronous reset.
     - high
     - A two-flop synchronizer for assertion and release, port gates driven
       from its output register, and the internal reset at least one cycle
       after the ports close. No flop has an asynchronous reset.
     - ``test=core_reset``, ``test=ring_reset``
   * - R2-4
     - A ring node sends its response in a cycle in which a frame arrives
       from upstream, and one of the two frames is lost. A second request to a
       busy node overwrites the first.
     - medium
     - The node holds its response until a ring cycle with no incoming frame,
       and refuses a request while busy with status 10.
     - ``test=ring``
   * - R2-5
     - A miss waits for a way of its set, and later lookups and rows to the
       same set keep the ways busy, so the miss waits without limit. If the
       held requests counted as busy, the set would deadlock.
     - high
     - The waiting request holds every later request to its set, and held
       requests are left out of the busy decision, so its wait is bounded.
     - ``test=starve``, messages model
   * - R2-6
     - The AR hold of DR-4 looks at ``axi_wlast`` only. W beats may pass the
       port before their AW, so the fetch's AR passes while the victim's AW
       still waits in the AW chain.
     - medium
     - The top releases a bank's AR only after both the AW handshake and the
       ``axi_wlast`` handshake of every earlier write burst of that bank.
     - ``test=axi``, messages model

Two figures were corrected without a fault being shown:

* The bank's cell area estimate was raised from 3,800 to 4,500 um², because
  about 7,000 scan flops take 2,550 um² on their own.
* The bank outline became about 168 x 200 um. At that width one row of four
  macro pairs leaves channels of about 8 um, so the pair buses also use M5 over
  the macros.

Review of the band height
-------------------------

The top's global route overflowed by about 670,000 with the plan's bands of
10.8 um (``runs/top_routing.rst``). The change proposed was bands of 32.4 um,
with a wider and shorter bank of the same area so that the strip stays 6:1.
It was reviewed like the plan, by a reviewer given only the requirements, the
plan and the proposal. The change was then tried (``runs/outline.rst``): the
top's trial route came under the limit, and the wider bank passed its route
stage once its macro row started at the west edge
(``runs/outline_bank.rst``). The plan and the flow now have the new outline.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F-1
     - The plan took the bands for channels and chose 10.8 um as the largest
       height under 12 um. Read that way, a band of 32.4 um is 20.4 um over
       the limit.
     - high
     - The requirements limit the channels between the banks, which stay at
       12 um, and the plan's own words place channels between banks and
       between macros. The bands' height was the plan's own figure, and it
       changes with this review.
     - floorplan check, channel widths
   * - F-2
     - Over one bank M6 offers about 2,450 usable tracks, more than the
       crossing nets need, so an overflow of 671,887 would mean that the
       routes do not use M6 over the banks, and the die would grow by 18.5%
       for nothing.
     - medium
     - Measured: 17,185 nets have M6 or M7 guides over a bank's interior, and
       holding 29,314 long nets to M6 and M7 left 615,397. The climb onto M6
       crosses the band's edge on M7 alone, which is where the overflow
       gathers.
     - ``runs/top_routing.rst``, routes over the banks
   * - F-3
     - The spine from the south-centre pin to the end banks grows from
       683.5 um to 762.7 um. At 35 ps per 100 um the top's share is 267 ps,
       and with a bank tree of 311 ps the insertion with derates is 607 ps,
       over 595 ps.
     - medium
     - The bank's tree must stay at 300 ps or less. The routed bank of run 13
       reaches its registers at 231 to 268 ps, which gives
       1.05 x (268 + 267) = 562 ps.
     - ``check-clock`` after the top's tree
   * - F-4
     - The near relay drives banks 0 to 4, whose same pins lie 834.6 um
       apart, so the relay register stands more than 400 um from one of them.
     - low
     - None in the plan at the time. The top's runs on the new outline
       confirmed it (``runs/top_fences.rst``), and the change of the relays
       below fixes it.
     - top placement, relay paths
   * - F-5
     - The change is more than a band height. Pins on the north and south
       edges move by up to 92 um, the bank abstract changes, the area of 128
       instances grows by 9.5 mm², and the bank's results of run 13 no longer
       apply.
     - low
     - The specification gives the new outline, and the bank is
       re-hardened and signed off again.
     - integration notes, the bank's next whole sign-off run
   * - F-6
     - Found in the plan itself: the reset pipeline reaches the station over
       bank 0 in two hops that cross the strip's height as well, at least
       818 um together, not the 360 um and 270 um that the plan gives.
     - low
     - None in the plan. The hops are timed like every other path, with no
       exception on the reset net, and sign-off timing decides.
     - sign-off timing of the reset paths

Review of the relays and the read data registers
------------------------------------------------

With one near relay for banks 0 to 4, one hop of the request data was at
least 487 um on the wider strip, and the top missed setup by 210 ps on these
buses and on the AXI read data (``runs/top_fences.rst``). The change splits
the near relay into a west relay for banks 0 to 3 and a middle relay for
bank 4, which also feeds the far relay for banks 5 to 7, and gives the read
data of the pair of banks farther from the port in each AXI half one more
register between those two banks. The relays were later given a copy of
their registers for each bank (see P-2). It was reviewed like the plan, by a
reviewer given only the requirements, the plan and the change, with the pin
positions of the wider outline. Findings P-3 and P-4 concern parts that the
change does not touch.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P-1
     - The far relay stands over bank 6 to reach banks 5 to 7, so its return
       registers, which feed the input stage's credit counters at about
       x = 800 um, would be at least 423 um from them.
     - high
     - The return registers belong to the far relay in the RTL but are
       placed apart from its request registers, between the far stations and
       the input stage. They carry single bits with little logic, and none of
       their paths is among the failing paths of top run R7b.
     - top timing of the return paths
   * - P-2
     - Over banks 1 and 2, as the plan first said, the west relay is 408 to
       511 um from bank 3's data pins or from the input stage.
     - low
     - The placer put a relay register that drives several banks next to its
       driver, so the west relay stood by the input stage and missed by
       56.6 ps in top run R7b, and fixed in place it crowded the stations of
       banks 0 to 3. Each relay now registers each bank's fields and beats in
       a copy of its own, which the placer puts along that bank's way. No
       relay path to banks 0 to 4 fails in run R13a.
     - top timing of the relay paths
   * - P-3
     - Bank 0's response takes three hops from its station to the output
       FIFO in the north-east corner. With the station over bank 0 they
       average at least 457 um. The plan's latency table also gave 13 cycles
       to bank 4, whose response shares the path of bank 5.
     - high
     - The station of bank 0 stands east of its bank, beside the west merge,
       so the hops to the FIFO stay near 400 um and the hop from the bank
       grows instead. It missed by 40.1 ps in top run R7b and passes in run
       R13a, where the FIFO, 250 um from its pins, misses on ``rsp_ready``
       by 27.6 ps instead. The
       latency table now gives each bank its figure, 12 cycles at banks 4, 6
       and 7 and 13 elsewhere, which ``test=latency`` measures.
     - top timing of the response paths, ``test=latency``
   * - P-4
     - The reset pipeline's quarter stages at x = 420 and 1,260 um are
       840 um apart, so one hop from the synchronizer is at least 420 um, and
       the hops on to the stations over banks 0 and 7 at least 426 um.
     - low
     - None in the plan, as for F-6. The reset paths are timed with no
       exception.
     - sign-off timing of the reset paths
   * - P-5
     - The plan put the register block beside the input stage in one place
       and at the west end of the north band in another, 680 um away, where
       its one-cycle signals to the input stage could not reach.
     - low
     - The block stands beside the input stage, and the specification says
       so in both places.
     - top placement
   * - P-6
     - The east half's read register could stand 360 um from both the port
       and bank 7, so the register of banks 6 and 7 adds 262 flops and a
       cycle of fill latency without need.
     - low
     - Kept. A read data hop of about 400 um missed setup by 180 ps in top
       run F0, so 360 um leaves no margin, and fill latency has no budget.
     - top timing of the read data paths

Clock tree over both levels
---------------------------

The clocking section was changed from a spine with a separate register tree
to one tree over both levels: a spine of inverters to a tap under each bank
pin, a root in each band of each column, and delay buffers that bring every
root and bank to the same arrival. It was reviewed like the plan, by a
reviewer given the requirements, the new section and the flow scripts, who
worked the budgets by hand.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CK-1
     - The window of 521 to 567 ps is a little wide: 1.05 x 567 ps is
       595.35 ps, and 595.35 - 0.95 x 521 ps is 100.4 ps.
     - low
     - The window is 522 to 566 ps (594.3 ps and 98.4 ps), 44 ps wide.
     - ``check-clock``, which applies the derates to the arrivals and not
       to the window's edges
   * - CK-2
     - The routed repair put a buffer of about 22 ps ahead of every entry
       gate of the response FIFO. A leaf at 5 ps over the centre then ends
       at 599.6 ps with the late derate, over 595 ps, and the leaf window
       can delay a leaf but never bring one back.
     - high
     - Open. The buffer mends setup from ``rsp_ready`` into the gates'
       enables, which reach them about 190 ps before their registers.
       Cloning the entry gates down to their leaves would give the enables
       that time without a later clock, and has not been tried.
     - ``check-clock`` and the slack of ``rsp_ready`` into the gates
   * - CK-3
     - The matching gave each bank its own count of whole 22 ps buffers, so
       two banks whose registers were 0.2 ps apart got one and two buffers,
       21.8 ps apart against a 5 ps share.
     - high
     - The banks are matched as one group from their mean, so all eight get
       the same count. The routed repair may also take a root's delay
       buffers away, and matches to the latest root that has none left.
     - the clock tree stage's target report, ``check-clock``
   * - CK-4
     - Nothing holds the bank to a share of the window: its settings still
       give 280 ps and 25 ps, the top counts it as a fixed 244 ps, and its
       leaf window ends at the 99th percentile, so a few leaves may lie
       above it.
     - medium
     - The bank's routed repair brings its leaves into 22 ps, and
       ``check-clock`` judges every sink of both levels, the banks' from
       their extracted wires, against 595 ps and 100 ps. The 244 ps is the
       middle of the bank's view, and stays a setting of the top.
     - ``check-clock``
   * - CK-5
     - B0 moves ``rsp_ready`` round the corner to the east edge, which adds
       about 20 ps of wire to its path into the FIFO's entry gates. That
       path has less than about 29 ps in A0, and B0 may not add a clock
       buffer.
     - medium
     - Open with CK-2, and with the B0 readiness of the response link.
     - B0's slack on the ``rsp_ready`` paths
   * - CK-6
     - The A0 routed repair changes clock cells in its first rounds, so it
       cannot serve as the B0 ECO.
     - medium
     - B0 has a script of its own in ``eco/`` that locks every cell it does
       not change and moves no clock cell, and the sign-off's frozen check
       compares its clock tree with A0's.
     - the frozen check of B0
   * - CK-7
     - The port shares assume the block's clock at its nominal arrival on
       both sides, but setup takes the capture clock early and the launch
       clock late, so each port path has about 27 ps less than the share
       says.
     - low
     - None needed for timing, since static timing includes the derates.
       The specification's shares are nominal.
     - sign-off slack of the port paths
