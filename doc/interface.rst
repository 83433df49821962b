Interface
=========

Obidos-EMC is seen from outside through four links and the register ring.
Lookups and gradient rows arrive from the tensor cluster on the north edge,
responses leave on the north edge at its east end, lines move over an AXI4
manager on the south edge, and software reaches the registers over the ring
on the west edge. Everything on this page can be checked at the ports.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - 1.0 GHz in the ``func`` mode, 100 MHz in the ``shift`` mode.
       All link and AXI ports are synchronous to its rising edge.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous to ``core_clk``.
   * - ``ring_clk``
     - in
     - 100 MHz, asynchronous to ``core_clk``. The ring ports are
       synchronous to its rising edge.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous to ``ring_clk``.

Each reset must be held low for at least 40 ns. Both are sampled by
two-flop synchronizers, so an assertion is seen at the third rising edge
of the reset's own clock at the latest (the second, unless the first stage
just misses the change), and a release likewise.

Lookup requests
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``req_valid``
     - in
     - A lookup is offered.
   * - ``req_ready``
     - out
     - The block accepts a lookup at this edge. Driven from a register.
   * - ``req_index[30:0]``
     - in
     - Row index. Bits [2:0] select the bank, [7:3] the set, [30:8] are
       the tag that is stored.
   * - ``req_tag[7:0]``
     - in
     - Returned with the response. Tags need not be unique.

A lookup is accepted at a rising edge where ``req_valid`` and ``req_ready``
are both 1 (edge 0 of that lookup). ``req_valid`` may not depend on
``req_ready``. An offer may be withdrawn or changed before it is taken. Every
accepted lookup gets exactly one response, unless a core reset intervenes (see
Resets).

Gradient rows
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``grad_valid``
     - in
     - A gradient beat is offered.
   * - ``grad_ready``
     - out
     - The block accepts a beat at this edge. Driven from a register.
   * - ``grad_index[30:0]``
     - in
     - Row index, the same on all four beats of a row. The block samples it
       with the first beat.
   * - ``grad_data[255:0]``
     - in
     - Sixteen BF16 gradient elements. Beat ``b`` carries elements ``16b``
       to ``16b+15``, element ``16b+i`` in bits ``[16i+15:16i]``.
   * - ``grad_last``
     - in
     - 1 on the fourth beat of a row, 0 on the others.

A gradient row is four beats. The beats of one row may be separated by idle
cycles, and rows follow each other without any gap. An offered beat may be
withdrawn or changed before it is taken. The block counts beats:
every fourth accepted beat ends a row. If ``grad_last`` does not agree with
that count, the beat is still taken as the count says and the sticky bit
``STATUS.FRAMING`` is set. A row counts as accepted at the edge that accepts
its first beat.

An accepted row updates its line in place, element by element:

* ``m' = beta * m + g`` and ``w' = w - eta * m'``, in IEEE binary32 with round
  to nearest even after each multiply, add and subtract, where ``w' `` uses the
  binary32 value of ``m'``,
* ``m``, ``w`` and ``g`` are widened from BF16 exactly, and the binary32
  results ``m'`` and ``w'`` are rounded to BF16 to nearest even,
* subnormal inputs, subnormal intermediate results and subnormal BF16
  results are flushed to zero with their sign,
* ``beta`` and ``eta`` are the binary32 pair in force when the row's first beat
  was accepted (see Coefficients).

A binary32 result is rounded to 24 significant bits with an unbounded
exponent range and is then flushed to zero, with its sign, if its magnitude is
below 2^-126. Infinities follow IEEE binary32 arithmetic. Every NaN result,
including one from a NaN input, is the quiet NaN ``0x7FC00000`` in binary32 and
``0x7FC0`` in BF16.

Lookup responses
----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``rsp_valid``
     - out
     - A response beat is offered. Driven from a register.
   * - ``rsp_ready``
     - in
     - The receiver takes the beat at this edge. It may depend on
       ``rsp_valid``.
   * - ``rsp_data[255:0]``
     - out
     - Sixteen BF16 weights, in the same order as ``grad_data``.
   * - ``rsp_tag[7:0]``
     - out
     - The tag of the lookup, the same on all four beats.
   * - ``rsp_last``
     - out
     - 1 on the fourth beat.

A response is four beats of one lookup, beats 0 to 3 in order, never
interleaved with another response. Once its first beat is offered,
``rsp_valid`` stays 1 until the fourth beat has been taken, and
``rsp_data``, ``rsp_tag`` and ``rsp_last`` hold while a beat waits. Responses may
return in any order, across banks and within a bank, and are matched by tag.
Nothing bounds how long a lookup waits while the responses of its bank back
up, because the bank starts its lowest-numbered ready entry first and a new
lookup takes the lowest free entry.

Hit latency: when a lookup hits, the response link is idle, no gradient row or
fill is in the lookup's bank and ``rsp_ready`` is 1, the first beat is
transferred at edge 13 at the latest, counted from edge 0 at which the lookup
was accepted.

Throughput: with lookups and gradient rows spread evenly over the eight banks
(each bank takes one of every eight lookups and one of every eight rows), all
hitting rows without a gradient row in flight, ``rsp_ready`` held at 1, the
block sustains one lookup and one gradient row every four cycles (with
``LANES`` at 1, a gradient row every 8 cycles, and a lookup every 4 to rows
without a gradient row in flight). With two lanes and ``req_valid`` held at 1,
lookups alone whose bank is drawn at random for each one came to 0.98 every
four cycles over 24,000 cycles, and lookups, each offered less than 32 cycles
after its row's first beat, of rows that get no other gradient row while one
is in flight, the banks in turn, to one every four cycles
(``runs/lookup_rates.rst``). No rate is promised for lookups of a row that
gets a second gradient row while one is in flight.

AXI4 manager
------------

The block is an AXI4 manager with a 256-bit data bus. Every burst is one line:
eight 32-byte beats, INCR. A line of row ``R`` starts at byte address
``R * 256``, its weight row in beats 0 to 3 and its momentum row in beats 4 to 7,
each beat laid out as ``grad_data``.

.. list-table::
   :header-rows: 1

   * - port
     - value or meaning
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_bready``, ``axi_rready``
     - Driven from registers.
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - May depend on the valids.
   * - ``axi_awid[3:0]``, ``axi_arid[3:0]``
     - ``{1'b0, bank}``. ``axi_bid`` and ``axi_rid`` must return the ID.
   * - ``axi_awaddr[38:0]``, ``axi_araddr[38:0]``
     - ``{row index, 8'h00}``.
   * - ``axi_awlen``, ``axi_arlen``
     - Always 7 (eight beats).
   * - ``axi_awsize``, ``axi_arsize``
     - Always 5 (32 bytes).
   * - ``axi_awburst``, ``axi_arburst``
     - Always 1 (INCR).
   * - ``axi_wlast``, ``axi_rlast``
     - On the eighth beat.
   * - ``axi_bresp``, ``axi_rresp``
     - OKAY or EXOKAY count as success. A write burst whose response, or a
       read burst any of whose beats, is SLVERR or DECERR counts once in
       ``AXI_ERRORS`` and sets ``STATUS.AXI_ERROR``; the data is used as
       received.

Signals that the design never varies have no port: AxLOCK is normal, AxCACHE
is 0011 (normal, non-cacheable, bufferable), AxPROT is 000, AxQOS and AxREGION are 0, and
WSTRB is all ones. A clean line is never written back. R and B beats whose
ID has bit 3 set are taken and dropped.

``axi_bready`` and ``axi_rready`` are 1 except in reset: every bank has room
reserved for the data of each read it issues. Read data of different IDs may
interleave. Write data of a burst follows the order of the write addresses,
as AXI4 requires.

Ordering at the AXI port:

* every write burst of a bank, a victim's or a flush's, completes its
  ``axi_awvalid`` handshake and its ``axi_wlast`` handshake before the
  ``axi_arvalid`` handshake of any read that the same bank issued after it,
  so a victim is written before the fetch that replaces it,
* a fetch of a row whose write-back has not yet received its write response
  waits for that response,
* at most one read burst per bank is outstanding, so read data of one ID
  returns whole bursts in the order of the read addresses.

Register ring
-------------

The ring connects the 128 instances in series. Each node takes one frame per
``ring_clk`` cycle: a frame on ``ring_in`` at edge t is on ``ring_out`` from
just after edge t+1, so a frame passes a node in two ring cycles.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ring_in_valid``
     - in
     - A frame arrives.
   * - ``ring_in_frame[47:0]``
     - in
     - The frame.
   * - ``ring_out_valid``
     - out
     - A frame leaves. Driven from a register.
   * - ``ring_out_frame[47:0]``
     - out
     - The frame. Driven from registers.

.. list-table:: Frame fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [47:41]
     - ``hops``
     - In a request, the number of nodes still to pass. A node takes a
       request whose ``hops`` is 0, and passes on any other request with
       ``hops`` reduced by one.
   * - [40]
     - ``response``
     - 0 in a request, 1 in a response. Responses pass every node unchanged.
   * - [39]
     - ``write``
     - 1 for a write, 0 for a read.
   * - [38:37]
     - ``status``
     - In a response: 00 done, 01 not ready (the core is in reset), 10
       refused (the node already has an access in flight), 11 no such
       register. 00 in a request.
   * - [36:32]
     - ``address``
     - Register address.
   * - [31:0]
     - ``data``
     - Write data in a request; read data in the response to a read, the
       write data in the response to a write.

A request taken by the node crosses to the core clock, is performed, and comes
back as a response in the same frame with ``response`` set, ``hops`` 0 and the
status. The response leaves in the first ring cycle in which no frame arrives
to be passed on; no passing frame is ever dropped or delayed for it. A request
that arrives while the node has an access in flight is answered in its own
slot, as a passing frame would leave, with status 10, as is any request while
the core is in reset (status 01) or to an address that is not in the table
(status 11). Where more than one applies, 01 comes before 10 and 10 before
11. The response to a write carries its write data, whatever its status.

The ring controller must keep at most one request for each node in flight and
should keep only one frame on the whole ring, sending the next after the
previous response has returned. It needs a timeout to recover a frame lost to
a ring reset. An access takes about 8 ring cycles inside the node.

Registers
---------

All registers live in the core clock domain and are 32 bits wide.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``BETA_NEXT``
     - read, write
     - 0x3F666666
     - Shadow ``beta`` (binary32, 0.9).
   * - 0x01
     - ``ETA_NEXT``
     - read, write
     - 0x3C23D70A
     - Shadow ``eta`` (binary32, 0.01).
   * - 0x02
     - ``BETA``
     - read
     - 0x3F666666
     - ``beta`` of the current pair.
   * - 0x03
     - ``ETA``
     - read
     - 0x3C23D70A
     - ``eta`` of the current pair.
   * - 0x04
     - ``COMMAND``
     - write
     - 0
     - Bit 0 ``COMMIT``: make the shadow pair current. Bit 1 ``FLUSH``: write
       back every dirty line. Reads as 0. Each bit is taken or refused on its
       own; the response has status 10 if either was refused.
   * - 0x05
     - ``STATUS``
     - read, write 1 to clear bits 2 and 3
     - 0
     - Bit 0 ``FLUSH_BUSY``, bit 1 ``COMMIT_BUSY``, bit 2 ``AXI_ERROR``
       (sticky), bit 3 ``FRAMING`` (sticky), bit 4 ``EPOCH`` (the current
       pair's epoch, 0 after reset, inverted by every commit performed). Bits 5
       to 31 read as 0.
   * - 0x08
     - ``LOOKUPS``
     - read
     - 0
     - Lookups accepted.
   * - 0x09
     - ``HITS``
     - read
     - 0
     - Lookups that found their row present and not waiting for a fill.
   * - 0x0A
     - ``MISSES``
     - read
     - 0
     - Lines allocated (fetches issued).
   * - 0x0B
     - ``GRAD_ROWS``
     - read
     - 0
     - Gradient rows accepted.
   * - 0x0C
     - ``WRITEBACKS``
     - read
     - 0
     - Dirty lines written back, by eviction or flush.
   * - 0x0D
     - ``AXI_ERRORS``
     - read
     - 0
     - Write and read bursts that ended with SLVERR or DECERR.

Counters wrap at 2^32 and ignore writes. A write to a read-only register is
done without effect and answered with status 00.

Coefficients
~~~~~~~~~~~~

Each gradient row carries the epoch of the pair that is current when its first
beat is accepted, and uses that pair for every element. A commit takes the
shadow pair at the moment the ``COMMAND`` write is performed, and waits while
any accepted gradient row still carries the previous epoch (``COMMIT_BUSY`` is
1 meanwhile). It then makes the new pair current, also while a row is half
sent. That row keeps the pair of its first beat.
A commit written while ``COMMIT_BUSY`` is 1 is ignored and answered with
status 10. A row whose first beat was accepted before the ``COMMAND`` write
was sent uses the old pair; a row accepted after the response to a later read
of ``STATUS`` showed ``COMMIT_BUSY`` 0 uses the new pair; a row in between uses
either, whole.

Flush
~~~~~

A flush command takes effect at the next gradient row boundary. From then on
``grad_ready`` stays 0. Every bank finishes its queued rows, writes back each
dirty line, and waits for every write response. Lookups continue meanwhile and
may miss and allocate. When every bank has finished, ``FLUSH_BUSY`` falls and
gradient beats are accepted again. A flush command written while
``FLUSH_BUSY`` is 1 is ignored and answered with status 10. After a flush,
every line that was dirty when the flush took effect has been written to
memory and has its write response.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Lookup and gradient row for one row
     - The lookup returns the row after every gradient row accepted before it
       and none accepted after it, never a partly updated row. A first beat
       and a lookup accepted at the same edge are ordered gradient first.
   * - Two gradient rows for one row
     - Applied in acceptance order.
   * - Two lookups for one row
     - Each returns the row as the rule above says. Their responses may
       return in either order.
   * - Lookups for different rows
     - Responses in any order, matched by tag.
   * - Requests to a set whose four ways are all busy
     - They wait in the bank. A request that waits for a way holds every
       later request to the same set until it has a way, so its wait ends
       once the rows ahead of it finish.
   * - Gradient rows to one bank beyond its 16 queue rows
     - ``grad_ready`` falls. A request held at the top for lack of room in a
       bank holds the later lookups and gradient first beats of the other link
       to that bank. The remaining beats of a row already started are never
       held for lack of room. A commit takes one cycle of the gradient link,
       which can fall inside a row.
   * - Write-back and fetch of one bank
     - Victim first, as under AXI4 manager.
   * - Write-back and fetch of one row
     - The fetch waits for the write response.
   * - Commit while rows are queued
     - As under Coefficients.
   * - Flush in the middle of a gradient row
     - The row completes first, and the flush then takes effect.
   * - Two flush or two commit commands
     - The second is refused while the first runs.
   * - Ring request while the node is busy
     - Refused with status 10, never lost.

Resets
------

A reset of one domain alone leaves the other running.

Core reset: within three ``core_clk`` edges of ``core_rst_n`` falling, every
valid and ready output of the core domain (``req_ready``, ``grad_ready``,
``rsp_valid``, the AXI valids and readies) is 0, and changes only just after
a ``core_clk`` edge. Transfers at those first edges are taken by logic not yet
in reset and are then discarded. The reset empties the cache (all lines
invalid, no write-back), every queue and table, and returns the registers to
their reset values. Lookups in flight are never answered. The tensor cluster's
ends of the request, gradient and response links and the HBM controller's
port must be reset by the same ``core_rst_n``: they drop outstanding tags and
partial rows, and restart with a first beat. The ports open again 24
``core_clk`` cycles after ``core_rst_n`` rises at the latest, and a transfer
in the first cycle in which a ready is 1 is taken normally. A ring request
during a core reset is answered with status 01, and so is an access that
was in flight when the core reset began.

Ring reset: ``ring_out_valid`` is 0 from the third ``ring_clk`` edge after
``ring_rst_n`` falls until the node is out of reset, and a frame at the fourth
``ring_clk`` edge after ``ring_rst_n`` rises is taken normally. The frame in the node and
the access in flight are lost. The reset itself never changes a core
register; a write whose request had already crossed may still be performed,
with its own data. The core clock domain goes on.

Scan
----

``scan_en``, ``scan_in[5:0]`` and ``scan_out[5:0]`` are used in the ``shift``
mode only, at 100 MHz on both clocks. Chains 0 to 3 pass through all eight
banks, west to east. Chain 4 holds the top's core registers and chain 5 its
ring registers. Tie ``scan_en`` to 0 in functional operation.
