Integration notes
=================

Obidos-EMC is placed once for each of the chip's 128 HBM3 pseudo-channels, as
a 6:1 strip between the tensor cluster to the north and the HBM controller to
the south. Its core clock is that channel controller's clock,
and its register ring is chained through all 128 instances. The ports and
their protocols are specified in `Interface <interface.html>`_, and the
floorplan and budgets in the `Specification <specification.html>`_. This page
gives what you need to connect the block in the chip.

Pin order
---------

Each edge follows one rule, agreed with the neighbour across it. The
neighbour places the matching pins in the same order, so that the wires run
straight across the gap and no two links cross. Within a bus, bit 0 comes
first in the direction that the table gives, and the handshake pins of a link
come before its buses.

.. list-table::
   :header-rows: 1

   * - edge
     - neighbour
     - order
   * - north, west half
     - tensor cluster
     - From west to east, ending at the middle of the edge:
       ``req_valid``, ``req_ready``, ``req_tag``, ``req_index``, then
       ``grad_valid``, ``grad_ready``, ``grad_last``, ``grad_index``,
       ``grad_data``.
   * - north, east end (A0)
     - tensor cluster
     - From west to east, within the last 100 um before the north-east
       corner: ``rsp_valid``, ``rsp_ready``, ``rsp_last``, ``rsp_tag``,
       ``rsp_data``.
   * - south, centre
     - HBM controller
     - From west to east: the AW channel (``axi_awvalid``, ``axi_awready``,
       ``axi_awid``, ``axi_awaddr``, ``axi_awlen``, ``axi_awsize``,
       ``axi_awburst``), the W channel (``axi_wvalid``, ``axi_wready``,
       ``axi_wlast``, ``axi_wdata``), the B channel (``axi_bvalid``,
       ``axi_bready``, ``axi_bid``, ``axi_bresp``), then ``core_clk`` and
       ``core_rst_n`` at the middle of the edge, then the
       AR channel in the order of AW, and the R channel (``axi_rvalid``,
       ``axi_rready``, ``axi_rlast``, ``axi_rid``, ``axi_rresp``,
       ``axi_rdata``).
   * - west
     - ring and test
     - From north to south: ``ring_in_valid``, ``ring_in_frame``,
       ``ring_clk``, ``ring_rst_n``, ``ring_out_valid``, ``ring_out_frame``,
       then in the southern half ``scan_en``, ``scan_in``, ``scan_out``.
   * - east (B0)
     - tensor cluster
     - From north to south, starting at the north-east corner: ``rsp_valid``,
       ``rsp_ready``, ``rsp_last``, ``rsp_tag``, ``rsp_data``.

The south rule puts 325 pins west of the clock and 323 east of it, so the
clock enters at the middle of the edge, where the top's clock tree starts.
``ring_rst_n`` is on the west edge because its synchronizer is in the ring
node. Pin coordinates and layers come with the block's abstract.

AXI values without a port
-------------------------

The block never varies these AXI4 signals, so they have no port. Tie them at
the HBM controller as follows.

.. list-table::
   :header-rows: 1

   * - signal
     - value
   * - ``AWLOCK``, ``ARLOCK``
     - 0 (normal access)
   * - ``AWCACHE``, ``ARCACHE``
     - 0011 (normal, non-cacheable, bufferable)
   * - ``AWPROT``, ``ARPROT``
     - 000
   * - ``AWQOS``, ``ARQOS``
     - 0000
   * - ``AWREGION``, ``ARREGION``
     - 0000
   * - ``WSTRB``
     - all 32 bits 1

Some ports are constant as well. ``axi_awlen`` and ``axi_arlen`` are always
7, ``axi_awsize`` and ``axi_arsize`` always 5, ``axi_awburst`` and
``axi_arburst`` always 1, and bit 3 of ``axi_awid`` and ``axi_arid`` is always
0.

Resets
------

``core_rst_n`` must also reset the tensor cluster's ends of the request,
gradient and response links and the HBM controller's AXI port. Those ends drop
every outstanding lookup tag and partial gradient row, and every outstanding
burst, and they restart with a first beat. No lookup accepted before the reset
is answered. The block's ports close at the second ``core_clk`` edge after
the pin falls, or at the third if the fall comes too close to the first edge,
and they open again within the bound that Interface gives. A neighbour that
leaves reset earlier sees ``req_ready``, ``grad_ready`` and the AXI readies at
0 until then.

``ring_rst_n`` resets the ring nodes only. It loses the frames in the nodes,
so the ring controller must recover by its timeout. Hold either reset low for
at least 40 ns.

Ring controller
---------------

The ring controller must follow these rules.

1. Set ``hops`` to the node's place in the chain, 0 for the first node after
   the controller.
2. Keep at most one request in flight for each node. Keep one frame on the
   ring where you can, sending the next after the previous response has
   returned. If you keep more, leave at least one ring cycle in each round
   without a frame, because a node that holds a response sends it only in a
   cycle in which no frame arrives.
3. Time out a request after 600 ring cycles. A frame passes a node in two
   ring cycles, so a round of 128 nodes takes 256 cycles. That round, about 8
   cycles for the access and at most one more round of waiting for a free
   cycle come to about 520 cycles.
4. Repeat a request answered with status 01 once the core is out of reset.
   Status 10 answers a request to a busy node, or a ``COMMAND`` write whose
   commit or flush was refused because one is still running. Repeat such a
   write only after ``STATUS`` shows the commit or flush no longer busy.
   Status 11 is a software fault.
5. Set one bit per ``COMMAND`` write, because a refusal of either bit comes
   back as status 10 for the whole write.
6. After a timeout, repeat a read as it was. A write that timed out may have
   been performed, so read ``STATUS`` back before you repeat a ``COMMAND``
   write.

Power feed points
-----------------

The top's grid runs on M6 and M7 over the banks, and the banks' grids end on
M5 below it. The chip grid feeds the top from above only. Its M8 straps run
east to west across the block, VDD and VSS taking turns every 21.6 um, so
each net has a strap every 43.2 um, the first VDD strap 21.6 um and the
first VSS strap 43.2 um above the block's south edge. Each one lands on every
M7 strap of the top of its own net that it crosses, and nowhere else. The
top's M7 straps of each net stand 10.8 um apart, so on the 280 um tall block
each net has 155 straps and 6 chip straps, and 930 feed points.

The static IR analysis of the top places its supply sources at those
crossings (``signoff/emc_top.power.toml``, written by
``scripts/power_sources.py`` from the top's grid with ``make
power-sources``), and the top's 1.5% share of the drop is counted from them.
The bank's 1.5% is counted from its own M5 supply pins, where the top's grid
reaches them. If the chip's straps are placed at another pitch or offset,
write the file again with the script's ``--pitch`` and ``--first`` options
and run the top's power and IR checks again.

B0 port changes
---------------

B0 keeps every port name, width and protocol, and the latency. Only these
change.

.. list-table::
   :header-rows: 1

   * - ports
     - A0
     - B0
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data``, ``rsp_tag``, ``rsp_last``
     - north edge, east end
     - east edge, from the north-east corner
   * - ``rsp_valid``, ``rsp_data``, ``rsp_tag``, ``rsp_last``
     - 450 ps output delay
     - 550 ps output delay
   * - ``rsp_ready``
     - 450 ps input delay
     - 450 ps input delay
   * - ``axi_*``
     - 400 ps each way
     - 500 ps each way

The tensor cluster's pooling unit moves east with B0, and the response link
moves with it. The HBM controller adds a parity stage, which takes the extra
100 ps of the AXI budget.
