Obidos-EMC specification
========================

Obidos-EMC is a write-back embedding cache for one HBM3 pseudo-channel. It
holds 1,024 lines in eight bank partitions, and each line is a 64-element BF16
weight row with its BF16 momentum row. The tensor cluster sends lookups and
gradient rows on the north edge. A lookup returns the 64 weights of its row in
four beats. A gradient row updates the momentum and then the weights of its row
in place, with the arithmetic given in `Interface <interface.html>`_. A request
that misses allocates a line, writes back the victim if it is dirty, and
fetches its row over the AXI4 manager on the south edge. Software sets the
coefficients, starts a flush and reads the status and the counters over the
register ring on the west edge.

The ports and registers of the block are specified in
`Interface <interface.html>`_, and the ports between the top and a bank in
`Bank partition ports <partition.html>`_. This page gives the design behind
them. You need it to build the RTL and the layout, and to write tests that
reach the cases that the ports alone do not show.

Normal operation
----------------

A lookup is accepted at the top's input stage and goes to the bank that its
index bits [2:0] select. The bank reads the set's tags and compares the row with
the gradient rows and fills that are still in progress. On a hit it reads the
weight row in two reads of its four weight macros and sends the four beats to
the top, which merges them into the response link.

A gradient row is four beats. It counts as accepted with its first beat, and
from then on it holds a slot of its bank's gradient queue. The bank's update
lanes take the row one element a cycle and write the new momentum and weight
words back into the line. The slot is free again after the last word is
written.

A request that misses takes a way of its set that nothing else is using. If
that way is dirty, the bank first reads the victim into its write-back buffer
and sends it as one AXI write burst. It then fetches the new row as one read
burst and writes it into the way as the beats arrive. Requests that waited for
the fill go on when its last beat is written.

A flush writes back every dirty line while lookups continue. A commit makes a
new pair of coefficients current for every row accepted after it.

Levels, clocks and modes
------------------------

These names are fixed, because the locked sign-off limits use them.

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level, module and sign-off name
     - ``emc_top``
   * - bank partition, hardened once and placed eight times
     - ``emc_bank``, instances ``u_bank_0`` to ``u_bank_7`` from west to east
   * - core clock
     - ``core_clk``, 1.0 GHz in ``func`` and 100 MHz in ``shift``
   * - ring clock, asynchronous to the core clock
     - ``ring_clk``, 100 MHz in both modes
   * - resets, active low
     - ``core_rst_n``, ``ring_rst_n``
   * - modes
     - ``func``, ``shift``
   * - update lanes per bank
     - ``LANES`` in the package, 2 (1 is allowed and halves the gradient rate)

The bank has ``core_clk`` and a reset input ``rst_n`` driven by the top's reset
pipeline. It has no ring clock. In ``shift`` both clocks run at 10 ns,
asynchronous to each other, with ``scan_en`` at 1, and no chain mixes the two
domains.

Address map and memories
------------------------

A row index splits into the bank in bits [2:0], the set in bits [7:3] and the
23-bit tag in bits [30:8]. Each bank has 32 sets of four ways. A row's AXI
address is its index times 256, and a line moves as one eight-beat INCR burst
with the weight row in beats 0 to 3 and the momentum row in beats 4 to 7.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - per bank
     - organization
   * - tags
     - ``fakeram_32x46``
     - 2
     - ways 0 and 1 in one macro, ways 2 and 3 in the other, 23 bits each
   * - weights
     - ``fakeram_256x128``
     - 4 (``W0`` to ``W3``)
     - word j of a line (elements 8j to 8j+7) in macro j mod 4 at address
       {line, j / 4}
   * - momentum
     - ``fakeram_256x128``
     - 4 (``M0`` to ``M3``)
     - the same as the weights, so ``Wk`` and ``Mk`` hold the same elements
   * - gradient queue
     - ``fakeram7_64x256``
     - 1
     - 16 rows of four 256-bit beats

The eight banks hold 88 macros. Valid, dirty, fill-pending and pseudo-LRU bits
are flip-flops, so the victim choice and the flush walk never wait for a macro.
The macros have no write mask. A tag write therefore rewrites both ways of its
macro, and the other way's tag comes from the read that found the miss, with a
bypass when a second write to the same set follows. A response needs two reads
of all four weight macros, the first for beats 0 and 1 and the second for beats
2 and 3.

The ASAP7 macro views are typical-only, so every macro timing figure on this
page is an estimate.

Units of the top
----------------

.. list-table::
   :header-rows: 1

   * - unit
     - place
     - job
   * - input stage
     - north band, west of centre
     - Pin registers of both links, the gradient beat count, the epoch of
       each row, lookup and gradient credits for every bank, and the order of
       forwarding. A lookup or first beat is taken only while every bank has
       a spare credit of its kind, so no accepted request waits for a credit.
   * - west and middle relays
     - north band, over bank 2 at about x = 450 to 500 um, and over bank 4 at
       about x = 1,000 to 1,060 um
     - Register the request, gradient, coefficient and flush fields and the
       beat bus once, in a copy for each bank, which loads only that bank's
       beats and pairs. The west relay drives banks 0 to 3 directly, the
       middle relay drives bank 4 and the far relay.
   * - far relay
     - north band, over bank 6 at about x = 1,380 to 1,420 um, its return
       registers between the far stations and the input stage
     - Registers the middle relay's copies for banks 5 to 7 once more and
       drives those banks directly.
   * - bank stations
     - north band, near their banks, those of banks 0 to 3 together beside
       the west merge
     - Register the bank's response beats, credits, events and status on the
       way back.
   * - response merge stages
     - north band, over banks 0 to 3, 4 and 5, and 6 and 7
     - Merge whole responses eastwards. Each stage writes straight into the
       queue of the next, and the east stage into the output FIFO.
   * - output FIFO
     - north band, east end
     - Holds four beats and its head next to the response pins.
       ``rsp_ready`` reads it directly.
   * - AXI merges
     - south band, one for each half
     - Queue each bank's AW, W and AR items against the credits they grant,
       and merge them towards the port. The read data of the pair of banks
       farther from the port passes one more register, between those two
       banks.
   * - AXI port
     - south band, centre
     - Keeps the order at the port, and returns R and B to the bank that the
       ID names. The AXI ready inputs read small queues next to their pins
       directly.
   * - register block
     - north band, beside the input stage
     - The registers, commit and flush control, and the counters, in the core
       domain. It sits by the input stage, because the pair, commit and flush
       signals between them take one cycle.
   * - ring node
     - west end
     - Forwards frames and carries register accesses across to the core
       domain, in the ring domain.
   * - reset synchronizers and pipeline
     - beside each group of ports, and the ring node
     - The synchronizers and port gates of both resets, and the core reset
       pipeline to every bank.

Each stage forwards only against the credits of the stage ahead, so nothing
between a bank and the pins ever stalls with data on a wire. A station holds
exactly one response (four beats), the bank's response credits. A bank's
credits, events and status return through its station and one relay
register, the far banks' from the far relay straight to the input stage, so
they take two cycles back from every bank.

Units of the bank
-----------------

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - input stage and input buffer
     - Registers the lookups and gradient beats from the station and holds the
       requests that wait for a way.
   * - tag pipeline
     - Reads the two tag macros, compares four ways and picks a victim.
   * - in-flight table
     - The bank-local rows of the 16 queue slots, 28 bits each, compared
       with every lookup.
   * - miss table
     - Four entries, one for each fill in progress, compared with every
       request.
   * - gradient queue
     - The 64x256 macro and its slot state.
   * - update lanes
     - ``LANES`` pipelined FP32 datapaths, one element a cycle each.
   * - response buffer
     - ``RSP_ENTRIES`` (4) entries of a whole response each, one for each
       lookup credit.
   * - fill engine
     - One line buffer, filled from the read data and written into the
       macros in free cycles.
   * - write-back engine
     - One line buffer, read from the victim's way, and the AW and W items.
   * - flush walker
     - Walks every set and way when a flush starts.
   * - coefficient pairs
     - Two pairs of binary32 ``beta`` and ``eta``, one for each epoch.

A lookup is compared with the in-flight table and the miss table in the cycle
after it enters the bank, in parallel with its tag read. A gradient row or an
allocation in the same or the previous cycle reaches that check through a
bypass. This one-cycle check is the bank's critical control path, because the
ordering rules below rest on it.

Each way has a fill-pending state, set with its tag at allocation and cleared
by the last fill beat. A pending way never hits and is never chosen as a
victim.

With two lanes, lane 0 owns macros 0 and 1 (words 0, 1, 4 and 5, which are
gradient beats 0 and 2) and lane 1 owns macros 2 and 3. A lane reads the weight
word and the momentum word of one macro pair in one cycle, updates their eight
elements in eight cycles and writes both words back. It reads each gradient
beat from the queue one word ahead of its use. The lanes have priority at the
macro ports, fill beats are written in the cycles that the lanes leave free,
and the lanes pass a queued row that waits for a fill. Rows of one line stay in
order. Both lanes use the pair of the row's epoch for the whole row.

Hit path
--------

A hit returns its first beat at most 13 cycles after it was accepted. Cycle 0
is the edge at which ``req_valid`` and ``req_ready`` are both sampled high, and
the first beat is transferred at edge 13 at the latest with ``rsp_ready``
high.

.. list-table::
   :header-rows: 1

   * - stretch
     - banks 0 to 3
     - bank 4
     - bank 5
     - banks 6 and 7
   * - pin register (edge 0) to the bank's input register, through the
       relays
     - 2 cycles, west
     - 2 cycles, middle
     - 3 cycles, middle and far
     - 3 cycles, middle and far
   * - edge that takes ``lk_valid`` at the bank to the first beat on the
       bank's ``rsp_valid`` (tag read and
       check, hit way, two reads of the four weight macros)
     - 6 cycles
     - 6 cycles
     - 6 cycles
     - 6 cycles
   * - bank response register to the transfer, through the station, the
       chain queues of the merge stages and the output FIFO
     - 5 cycles
     - 4 cycles
     - 4 cycles
     - 3 cycles
   * - total
     - 13 cycles
     - 12 cycles
     - 13 cycles
     - 12 cycles

Banks 0 to 4 are near enough to the input pins for one relay stage, and banks
0 to 3 spend the cycle on the longer way to the response pins in the
north-east corner. Banks 5 to 7 are too far from the input pins for one stage
and close to the response pins. Within each bank, lookups and gradient beats
take the same path and the same number of cycles, so the order of rule 2
holds at every bank. The testbench run ``test=latency`` measures each bank
and gives the worst, 13 cycles, with no cycle to spare.

Throughput
----------

A lane updates one element a cycle, so two lanes take a 64-element row in 32
cycles. With rows spread evenly, each of the eight banks gets one row in every
32 cycles, which is one row every 4 cycles for the block. A gradient row is
four beats and a response is four beats, so the gradient link and the response
link are busy in every cycle at that rate.

That rate has no margin. A lane cycle that is lost is never made up, and the
queue then fills until ``grad_ready`` falls. This is why the lanes have
priority at the macro ports and only the later row's writes to a line wait for
a reader, as described above and in rule 3. The macro ports are far from full.
In 32 cycles a weight macro serves 2 lane reads, 2 lane writes and 2 lookup
reads, and the queue macro 4 beat writes and 4 beat reads.

With ``LANES`` at 1, one lane owns all four pairs, a row takes 64 cycles, and
the block sustains a gradient row every 8 cycles and still a lookup every 4
to rows without a gradient row in flight.

Ordering rules
--------------

The rules below state what the top and the banks must keep. What a test sees at
the ports is in Interface, under Where requests meet.

1. A lookup returns its row after every gradient row accepted before it and
   none accepted after it, never a partly updated row. A lookup and a first
   beat for the same row accepted at the same edge are ordered gradient first.
2. The top's input stage is the ordering point. For each bank, lookups and
   gradient rows are forwarded in acceptance order. A request held for lack of
   a credit holds the later requests of the other link to the same bank. Only
   lookups and first beats take part in this order. The later beats of an
   accepted row need no credit and pass a lookup that waits for one, because
   holding them deadlocks. Both paths from the input stage to every bank have
   the same fixed latency and never stall.
3. In a bank, a lookup is a pending reader of its line from its check until its
   second weight read. It waits for the in-flight rows of its row that were
   checked before it and for the fill of its way. A gradient row waits for
   the earlier rows of its line and for the lookups of its row that were
   checked before it. Both lists are taken at the check and only shrink. The
   lanes go on with other words and rows meanwhile, and no write to a line
   falls between the two reads of one lookup.
4. Every request is compared with the miss table. A lookup that matches a
   pending fill waits for it, and a gradient row that matches one joins it and
   is applied after the fill. A way is busy while it is filling, or while a
   checked gradient row or a lookup that has not finished its reads names its
   row, and a miss allocates a way that is not busy. When every way of the
   set is busy, the request waits in the bank's input buffer and holds every
   later request to the same set until it has a way. Those held requests do
   not make a way busy, to avoid a deadlock, so the wait ends once the rows
   and reads ahead of it finish.
5. A dirty victim is read into the write-back buffer first, and its dirty bit
   clears when that read commits. The bank issues a fetch's AR only when its
   write-back buffer is empty, that is, when the AW and every W beat of each
   victim have left the bank. The top releases a bank's AR to the port only
   after both the AW handshake and the ``axi_wlast`` handshake of every write
   burst that the bank issued before that AR have completed at the port. It
   counts the handshakes still owed, and bursts issued after the AR never
   hold it. A fetch of a row whose write-back has no write response yet waits
   for it.
6. A flush command takes effect at a gradient row boundary. It reaches the
   banks through the same ordered path as the requests, after the last beat
   of the last row accepted before it. The top then holds the gradient link,
   every bank drains its queue and lanes, walks every set and way and writes
   back each dirty line. Lookups continue. The flush is done when every bank
   has walked and every write-back has its write response. A flush command
   while one runs is refused.
7. A commit takes the shadow pair and waits, with ``STATUS.COMMIT_BUSY`` set,
   until no accepted gradient row still carries the previous epoch. Only then
   is that epoch's pair slot rewritten and the new epoch made current, also
   while a row is half sent. That row keeps the pair of its first beat. A second commit while one waits is refused.
8. A core reset also resets the tensor cluster's ends of the three links and
   the HBM controller's port. After the reset, the next gradient beat is a
   first beat, and no earlier lookup is answered.
9. A ring node that has an access in flight holds its response until a ring
   cycle in which no frame arrives, so no passing frame is lost or delayed. A
   request to a busy node is refused at once with status 10.
10. AXI read data of different IDs may interleave, and each bank takes its own
    beats as they come. An error response is counted and latched in
    ``STATUS.AXI_ERROR``, and the data is used as received.

The epoch of a row is set at the input stage, but a bank reports a row in
``epoch_busy`` only from the cycle in which its first beat arrives. For rule 7
the top therefore counts its own rows of each epoch in the input FIFO and the
request stages, and it trusts a bank's ``epoch_busy`` only after the
round trip of that signal has passed since it last forwarded a row of that
epoch.

Protocol model results
----------------------

The rules above are model-checked at the smallest size at which requests
collide. The models, their runs, their injected faults and what they leave
out are described in `Protocol models <protocol_models.html>`_. That page
covers the messages model. The pipeline model is not on it yet.

The messages model checks data, ownership, order at the AXI port,
coefficients and deadlock in three runs (ordering, flush and commit) of one
to 1.4 million states each. Each fault that it injects is listed there with
the error that catches it. Its decisions are folded into rules 2 to 7 above.
Three counterexamples came out of it, and each belongs to the testbench run
named below.

.. list-table::
   :header-rows: 1

   * - counterexample
     - outcome under the old rule
     - rule now
     - testbench run
   * - The last beat of a gradient row is held behind a lookup that waits
       for a credit, while earlier lookups of that row wait in the bank for
       the row.
     - deadlock
     - 2
     - ``test=ordering``
   * - A lookup is forwarded while an earlier gradient row for its row still
       waits at the top.
     - the lookup returns the row without the update
     - 2
     - ``test=ordering``
   * - A flush command arrives after the first beat of a row and holds the
       gradient link at once.
     - the row never completes and the flush never ends
     - 6
     - ``test=flush``

Resets, port gating, the register ring, AXI error responses and interleaved
read data are outside the model and are covered by the testbench alone.

Resets
------

A reset of one domain alone leaves the other domain running. Each reset pin
enters a two-flop synchronizer (``emc_sync``) for assertion and release alike,
and no flop in the design has an asynchronous reset, because no ASAP7 scan flop
has one. The synchronizer's output is a register, and it closes the valid and
ready outputs of its domain. An output therefore changes only just after an edge
of its own clock. Behind the synchronizer the reset is pipelined, and every
flop of the domain enters and leaves reset at the same edge, at least one cycle
after the ports have closed.

The core ports lie in three groups up to 700 um apart (the links at the north
centre, the response link at the north-east corner, the AXI port at the south
centre). A gate fed from one distant register would not fit the port budget,
so ``core_rst_n`` goes to a synchronizer beside each group, and each group's
gate closes from its own synchronizer. The one at the south centre also starts
the reset pipeline. The ring ports all lie beside the ring node, which has
the one ring synchronizer.

.. list-table:: Core reset pipeline
   :header-rows: 1

   * - stage
     - place
     - edge at which it asserts
   * - synchronizers, first flop
     - beside each group of ports
     - 1
   * - synchronizers, second flop, ports closed
     - beside each group of ports
     - 2
   * - quarter stage
     - south band, near x = 420 um and x = 1,260 um
     - 3
   * - station stage
     - north band, over each bank
     - 4
   * - bank ``rst_n`` register, and the last stage of each top unit
     - inside each bank, and beside each top unit
     - 5
   * - every core flop in reset
     -
     - 6

Edges are counted from the pin's fall. Add one edge when the fall comes too
close to edge 1 for a first flop to capture it. The depth is three stages
after the synchronizer. Two hops of about 360 um and 270 um reach the station
over the farthest bank, because each hop is kept to about 400 um (see
Floorplan), and one more reaches the bank's own register. The release travels
the same pipeline. A port gate opens only when its own synchronizer has
released and the release from the pipeline has reached it through a matched
chain, so the ports open in the cycle in which every flop behind them runs,
7 edges after the pin rises (8 if a first flop misses it). A transfer in that
first cycle is taken normally. The bound in Interface leaves room for more
stages if the layout needs them.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - core reset
     - Empties the cache (every line invalid, no write-back), every queue and
       table, resets the AXI manager and returns every register to its reset
       value. Lookups in flight are never answered. The ring node answers every
       request with status 01 while it sees the core in reset, and answers its
       access in flight, if it has one, the same way.
   * - ring reset
     - Loses the frame in the ring node and the access in flight. It never
       changes a core register, although a write whose request had already
       crossed may still be performed with its own data. The core domain goes
       on.

Each domain's reset state crosses into the other domain through a synchronizer
and cancels that domain's half of the register crossing. After either reset the
ring side starts a new access only when it sees the acknowledge low.

A reset pin must be held low for 40 ns (Interface). The slowest synchronizer
that must see either reset runs on ``ring_clk`` at 10 ns. A low level of 20 ns
plus setup always spans one ring edge that samples it cleanly, whatever its
phase. The 40 ns doubles that, and it is far longer than the six core
cycles that the core reset pipeline needs.

Registers and the crossing
--------------------------

The registers are listed in Interface. They live in the core domain, in the
register block beside the input stage. The ring node at the west end only
forwards frames and carries one access at a time across, as a four-phase
request and acknowledge through ``emc_sync`` synchronizers. The address, write
flag and write data are held stable from the request until the acknowledge
rises, and the read data from the acknowledge until the request falls, so only
the request and acknowledge are synchronized.

.. list-table::
   :header-rows: 1

   * - ring cycle
     - step
   * - 0
     - The request frame is taken into the node, which is busy from now on.
   * - 1
     - The request rises. The core sees it 2 or 3 core cycles later, performs
       the access and raises the acknowledge.
   * - 3 to 4
     - The ring side sees the acknowledge, builds the response frame and drops
       the request. The response leaves at the first ring cycle in which no
       frame arrives.
   * - 6 to 8
     - The core has dropped the acknowledge and the ring side has seen it. The
       node is free.

A commit and a flush are performed as the ``COMMAND`` write arrives in the core
and then run on their own. Their refusal (rule 6 and rule 7) is decided in the
core domain and comes back in the response's status. Each bit of a ``COMMAND``
write is decided on its own, and the response carries status 10 if either bit
was refused. The coefficient pair goes from the register block to the input
stage, and from there to the banks with the same latency as gradient beats,
ahead of the first row that uses it.

Port budgets
------------

The budget is the part of the period that the neighbour takes, outside the
block. It is counted from the neighbour's clock, which is taken to arrive with
the block's own nominal insertion (a virtual clock with that source latency),
so that the block's share of a port path is the period less the budget and
the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - ``func``, A0
     - ``func``, B0
     - ``shift``
   * - ``req_*``, ``grad_*``
     - north, west of centre
     - 450 ps in and out
     - 450 ps in and out
     - none
   * - ``rsp_valid``, ``rsp_data``, ``rsp_tag``, ``rsp_last``
     - north, east end (B0: east)
     - 450 ps out
     - 550 ps out
     - none
   * - ``rsp_ready``
     - north, east end (B0: east)
     - 450 ps in
     - 450 ps in
     - none
   * - ``axi_*``
     - south, centre
     - 400 ps in and out
     - 500 ps in and out
     - none
   * - ``ring_in_*``, ``ring_out_*``
     - west
     - 4 ns each way
     - 4 ns each way
     - none
   * - ``scan_in``, ``scan_out``
     - west
     - none
     - none
     - 4 ns in and out
   * - ``scan_en``
     - west
     - constant 0
     - constant 0
     - constant 1
   * - ``core_rst_n``
     - south, centre
     - asynchronous
     - asynchronous
     - asynchronous
   * - ``ring_rst_n``
     - west
     - asynchronous
     - asynchronous
     - asynchronous

In A0 the block's share is 520 ps on the links and 570 ps on the AXI ports.
In B0 it falls to 420 ps on the response outputs and 470 ps on the AXI ports
(see B0 revision). The ring and scan ports get the rest of the 10 ns period, 6 ns
less the setup uncertainty of their clock.

Floorplan
---------

The bank outline follows from its macro area and its cell estimate at 52%
utilization, counted as standard cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - eight ``fakeram_256x128``, 16.72 x 84.0 um
     - 11,236 um²
   * - one ``fakeram7_64x256``, 33.25 x 46.8 um
     - 1,556 um²
   * - two ``fakeram_32x46``, 6.08 x 11.2 um
     - 136 um²
   * - macros
     - 12,928 um²
   * - standard cells, about 27,000, with about 7,000 scan flops of
       0.36 um² (2,550 um²)
     - 4,500 um²
   * - macros and cells at 52%
     - 33,500 um²
   * - bank outline
     - 168 x 200 um (33,600 um²)

The width is set by the macro row. Four pairs of 2 x 16.72 um with a shared
channel of 8 um each take 165.8 um, so a bank is at least about 168 um wide.
The height then follows from the area at 52%, which gives 200 um at the
estimate above.

In the bank the eight data macros stand in one row across the middle as four
pairs, ``Wk`` mirrored beside ``Mk``, with their pin edges facing the pair's
channel. That channel holds the pair's read registers and write multiplexers.
The pair's buses leave it north and south on M3, and on M5 over the macros.
The height outside the macro row holds the north part (input stage, tag
macros, tables, control, gradient queue and lanes) and the south part (fill
and write-back engines and their line buffers). The north part must fit the
46.8 um of the queue macro. The link pins are on the bank's north edge and the
AXI pins on its south edge, all on M5. The bank routes up to M5.

The banks stand side by side between a north band of 34.56 um and a south
band of 30.24 um, with channels of 12 um between them and strips of 12 um at
both ends, the west one for the ring node. A strip of banks w wide and h tall
is therefore 8w + 108 um long and h + 64.8 um high. The channels between banks
and between macros are held to 12 um. The bands are not channels, and their
height is set by the top's wiring: about 1,050 nets cross each band at any
point, and bands of 10.8 um left the top's trial global route 671,887 over its
tracks where 32.4 um left 1,811 (``runs/top_demand.rst``). The north band is
the taller, because the stations' response and gradient buses make it the
more crowded.

The bank's width follows from the strip. The macro row sets the least width,
and the core is widened from it until the strip reaches 6:1, while the height
gives 52%. The macro row starts at the west edge, and the spare width, about
17 um, lies east of it under the gradient queue, free of cells. The queue
then stands over the last pair's weight macro and leaves the north end of
that pair's channel, where the macros' clock and control pins are, open.

.. list-table:: Strip
   :header-rows: 1

   * - bank outline
     - bands
     - strip
     - ratio
   * - 180.25 x 235.44 um, macro row width (bank runs 9 to 14)
     - 10.8 um
     - 1,549.6 x 257.0 um
     - 6.0:1, top overflow 671,887
   * - 196.99 x 215.19 um, widened (``runs/outline.rst``)
     - 34.56 and 30.24 um
     - 1,680.9 x 280.0 um
     - 6.0:1, top overflow 1,091 to 1,976

Planned size and outline
~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis corrected the plan's cell counts. The bank synthesizes
to 43,528 cells with ``LANES`` at 2, against the 27,000 planned, because its
buffers need about 13,500 flops where the plan counted 7,000: four lookup
entries that each hold a whole 1,024-bit response, the fill line buffer, the
gradient input buffer and the two lanes' FP32 pipelines. The top synthesizes
to 44,471 cells against 15,000, because each station holds four 265-bit
response beats for its bank and the AXI merges hold two write beats each.
These are the planned sizes from then on, and the RTL is frozen at them. The
top's synthesis must stay under 45,000 cells, 1.5 times the 30,000 that its
limits state, so no change may add cells there.

.. list-table::
   :header-rows: 1

   * - level
     - planned first
     - planned now (synthesis)
     - reason
   * - bank
     - 27,000
     - 43,528
     - about 13,500 flops in its buffers and lanes, not 7,000
   * - top
     - 15,000
     - 44,471
     - four response beats a bank in the stations, two write beats in each
       AXI merge
   * - all levels
     - 231,000
     - 392,695
     - 8 banks and the top

The outline is a goal of the limits on the die area. The bank's is 44,600
um², which holds its frozen cells and macros at 52%: the routed bank takes
about 9,550 um² of standard cells and taps beside its 12,928 um² of macros,
and 22,478 um² / 0.52 = 43,230 um², with the rounding of the macro row's
width and the rows' height. The top's is 491,400 um², the 6:1 strip that
holds eight such banks side by side with 12 um channels and 12 um end
strips, and bands of 64.8 um in all. A bank of 44,600 um² at the strip's
height of h - 64.8 um gives w = 44,600 / (h - 64.8), and 8w + 108 = 6h
then gives h = 286.4 um and a strip of about 1,718 x 286.4 um, about
492,000 um². The limit is 491,400 um², slightly under that figure. The
present outline, a bank of 196.99 x 215.19 um (42,390.7 um²) in a strip of
1,680.9 x 280.0 um (470,652 um²), meets both.

The top's cells sit in the bands, the channels between banks and the ring
strip, and the top routes its east-west buses over the banks on M6 and M7.
The tight spots are local, at the output FIFO in the last 100 um of the north
band and at the AXI pin registers at the south centre. The stations hold one
response of four beats for each bank and the AXI merges two write beats, so
the top synthesizes to 44,471 cells (see Planned size and outline and
``runs/size.rst``).

Every register-to-register wire is kept to about 400 um where the RTL can
fix it, so that a repeated wire fits in the cycle with its stage's logic.
On a strip of about 1,680 um the longest paths are these.

.. list-table::
   :header-rows: 1

   * - path
     - distance
     - register hops
   * - request, input stage to bank 0
     - 640 to 760 um
     - 2, through the west relay
   * - request, input stage to bank 4
     - 150 to 280 um
     - 2, through the middle relay
   * - request, input stage to bank 7
     - 740 to 910 um
     - 3, through the middle and far relays
   * - read data, AXI port to bank 0
     - 770 to 830 um
     - 3, through the west merge and the read register of banks 0 and 1
   * - read data, AXI port to bank 7
     - 690 to 750 um
     - 3, through the east merge and the read register of banks 6 and 7
   * - response, bank 0 to the output FIFO
     - about 1,470 um
     - 5, through its station and three merge stages
   * - core reset, south centre to bank 0 or bank 7
     - about 830 um
     - 3, through the reset pipeline

Placement does not yet hold every register where these hops assume. The
relays keep a copy of their registers for each bank, because the placer
puts a register that drives several banks next to its single driver. The
stations of banks 0 to 3 stand together beside the west merge, over bank 2,
and the output FIFO beside the east merge, about 250 um west of the
response pins. On the global routes after repair the top misses 1.0 GHz by
41.2 ps (``runs/top_relays.rst``).

Clocks
------

``core_clk`` enters at the south centre. One tree serves both levels, and
every register and SRAM clock pin of the block, in the banks and in the top,
is meant to be reached at the same time.

The top's part starts with a spine, a balanced binary tree of strong clock
inverters along the south band with a repeater at least every 150 um, and a
buffer at its root where the count of inverters to the taps is odd. It ends at a tap
under each bank's clock pin, which is placed at the middle of the bank's
south edge, where the spine passes closest. The spine's wires are three
times the normal width at twice the spacing, on M6 and M7. Each tap drives
its bank's clock pin and two column roots, one beside the tap for the top's
registers in the south band over that bank, and one in the north band, fed
by a riser that crosses the bank on M6 and M7. A column reaches halfway to
the next bank. The tree builder builds one tree from each column root, with
the clock gates of the column and their registers in the same tree, so the
gated branches are balanced against the rest of the column. All clock gates
of the top are SLVT cells, like the tree's buffers. Delay buffers are then
put ahead of each bank pin and each column root, so that every column's
registers and every bank's registers arrive at the same time. The bank's
registers are counted from its clock pin with the insertion that its timing
view gives, and all eight banks get the same delay. The buffers are
legalized after each of three passes, because legalizing them moves them.
The repair stage on the routed layout matches the roots and banks once more
on the extracted wires, taking delay buffers away where a root came out
late, and then brings the top's leaves into a window of 25 ps around the
banks' registers.

The flow does not build the top's part this way yet. Its first build (runs
K1 to K14, ``runs/clock_both_levels.rst``) came out about 120 ps later on
extracted wires than the tree builder's session reported, and missed both
limits by about as much as the earlier tree, so the top keeps that tree: a
spine of buffers from the clock pin to the bank pins, routed on M6 and M7 at
twice the normal spacing, and a tree for the top's registers from the clock
pin, matched to the banks' registers at the port (``runs/top_clock_tree.rst``,
``runs/top_spine.rst``).

Inside the bank, the tree builder builds the tree from the clock pin, and
the SRAM clock pins are hung on the register tree beside their nearest
ungated leaf buffer. The tree builder balances on wires estimated from the
placement. On the extracted wires of the routed bank the spread doubled, so
the repair stage on the routed layout brings the leaves into a window of
22 ps. A leaf that is early by more than half a step gets one more leaf
buffer ahead of its registers, and an RVT clock gate above a late leaf is
swapped for its SLVT version. ``ring_clk`` has a small tree of its own in the
ring node at the west end.

The limits are 595 ps of insertion and 100 ps of skew at SS, with the 5% late
and early derates. Every sink of both levels must therefore arrive between
522 and 566 ps after the clock port, nominal at SS, because

* 1.05 x 566 ps = 594.3 ps, and
* 1.05 x 566 ps - 0.95 x 522 ps = 98.4 ps.

The window is shared out as below. The bank's insertion is whatever its
tree gives, and the top's part is fitted to it, so only the sum and the
spreads are budgets.

.. list-table::
   :header-rows: 1

   * - part
     - nominal at SS
     - spread
   * - clock port to the bank pins (spine and tap)
     - about 300 ps
     - 5 ps between banks
   * - bank pin to the bank's registers and SRAMs
     - about 245 ps
     - 22 ps
   * - clock port to the top's registers (spine, column root, column tree)
     - matched to the banks' registers
     - 25 ps in a column
   * - every sink of both levels
     - 522 to 566 ps
     - 44 ps

The plan first gave 280 ps and 25 ps to the bank and 270 ps and 15 ps to the
top's part from the port to the bank pins. A spine of about 730 um from the
port to the end banks' pins takes about 300 ps at SS even with inverters,
while the bank's tree takes less than 280 ps, so the sum is kept and the
share moves. The project's clock script applies the derates over both
levels.

Power
-----

The static IR-drop limit of 3% per rail is shared as 1.5% for the bank and
1.5% for the top, because their drops add. At 0.63 V that is 9.45 mV for each
level on each rail.

.. list-table::
   :header-rows: 1

   * - macro
     - power each
     - per bank
     - power per bank
   * - ``fakeram_256x128``
     - 4 mW
     - 8
     - 32 mW
   * - ``fakeram7_64x256``
     - 4 mW
     - 1
     - 4 mW
   * - ``fakeram_32x46``
     - 1 mW
     - 2
     - 2 mW
   * - all macros of one bank
     -
     - 11
     - 38 mW
   * - all macros of eight banks
     -
     - 88
     - 304 mW

The cells' power comes from the activity of the sustained workload run. The
bank's grid and power pins end on M5. The top's grid runs on M6 and M7 over
the banks and is fed where the chip grid reaches its M7 straps (see
`Integration notes <integration.html>`_). At most 28% of the cells are SLVT,
counted over all levels.

Test
----

Flops are swapped for scan flops after the floorplan and stitched by location
after a first placement. The top's chains are stitched again by clock leaf
after its clock tree. Clock gates use ``emc_clock_gate``, a wrapper around
the kit's integrated clock gate, with ``scan_en`` on its test enable, so every
gated register shifts.

.. list-table::
   :header-rows: 1

   * - chain
     - contents
     - clock
   * - 0 to 3
     - chain 0 to 3 of each bank, ``u_bank_0`` to ``u_bank_7`` from west to
       east
     - ``core_clk``
   * - 4
     - the top's core registers
     - ``core_clk``
   * - 5
     - the ring node's registers
     - ``ring_clk``

Each bank chain holds about a quarter of the bank's flops, so chains 0 to 3
are about 8 x 1,750 = 14,000 flops long at the estimate. Chain 4 carries the
merge queues, so it is likely to be the longest and to set the shift time.
The synchronizer flops go into the chain of the clock that drives them.

B0 revision
-----------

B0 is an ECO on the A0 routed database for the next stepping. The response
link moves to the east edge at 550 ps of output delay, and the AXI budget
tightens to 500 ps each way. The RTL and the latency stay the same. No flop is
added, the clock tree cells keep their place and size, the macros and the bank
outlines stay where they are, and at most 10% of each level's cells are added,
resized or moved. You report B0 as equivalent to the A0 netlist, with its
clock tree unchanged and the share of cells touched.

A0 is laid out for that change. The response pins sit at the east end of
the north edge, within 100 um of the north-east corner, so B0 moves them
round the corner and rebuffers the wires without a new register. The AXI pin
registers sit next to their pins. The clock gates whose enables come from
``rsp_ready`` and the AXI readies are kept off the DC gate sizes, because B0
gives those inputs less time and may neither move nor resize the gates.
A0 does not keep 100 ps of slack on every port path. B0's repair of the data
paths, with the removal of hold buffers that a path no longer needs, recovers
what B0's budgets take away (``runs/top_b0.rst``).

Budgets to track
----------------

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - where it is measured
   * - bank cells
     - 43,528 (27,000 before the first synthesis)
     - synthesis, with ``LANES`` at 2
   * - top cells
     - 44,471 (15,000 before the first synthesis), at most 45,000
     - synthesis
   * - SRAMs
     - 88
     - netlist count
   * - clock period
     - 1.0 ns core, 10 ns ring and shift
     - sign-off, every mode and corner
   * - uncertainty
     - 30 ps setup core, 300 ps ring, 8 ps hold
     - constraints
   * - hit latency
     - 13 cycles
     - testbench figure ``hit_latency_cycles``
   * - throughput
     - one lookup row and one gradient row every 4 cycles
     - testbench figures ``lookup_row_cycles`` and ``grad_row_cycles``
   * - insertion and skew
     - 595 ps and 100 ps, with derates
     - clock budget script over both levels
   * - SLVT share
     - 28%
     - the project's own script
   * - utilization
     - 52% per bank
     - the project's own script
