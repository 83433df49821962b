Top placement on the bank abstract
==================================

Runs 2 to 5 in the table of ``README.rst``.

Runs 2 and 3 placed the top of RTL commit ``513492e`` (90,326 cells, 48,888
flops) around eight copies of the bank abstract of run 1. The placed top
missed the slow corner by 3,225 ps. Two causes stood behind the misses, and
neither is a matter of placement.

The constraints, read as the layout reads them, give ``scan_en`` an input
delay of 4,000 ps on ``core_clk`` and a multicycle of ten periods. The bound
of one core period between the two clock domains then also takes the paths
from ``scan_en`` to the test enables of the ring node's flops, which are
clocked by ``ring_clk``::

  Startpoint: scan_en (input port clocked by core_clk)
  Endpoint: u_ring_node.answer[18]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by ring_clk)
                     4000.0 4006.1 v input external delay
                     1000.0 1000.0   max_delay
                            -3327.4   slack (VIOLATED)

These 190 endpoints need the scan enable taken out of the bound between the
domains, or an input delay of its own on ``ring_clk``.

On ``core_clk`` the worst misses were a valid bit that selects a 256-bit
multiplexer one stage further along the response merge chain, after about a
dozen levels of control logic, and the AXI merge's order table selecting the
write data:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - worst slack
     - endpoints
   * - ``u_rsp_merge_2.out_valid``
     - ``u_rsp_merge_3.out_beat[*]``
     - -931 ps
     - 260
   * - ``g_bank[*].u_bank/rsp_valid``
     - ``u_rsp_merge_1.out_beat[*]``
     - -679 ps
     - 58
   * - ``g_axi_merge[*].u_axi_merge.u_order.g_entry[*].value[*]``
     - ``g_axi_merge[*].u_axi_merge.w_out[*]``
     - -594 ps
     - 183
   * - ``u_rsp_merge_1.out_valid``
     - ``u_rsp_merge_2.out_beat[*]``
     - -590 ps
     - 265
   * - ``u_input.flush_state[*]``
     - ``u_regs.flush_request``
     - -468 ps
     - 1

The select of ``u_rsp_merge_3`` started at x = 1,056 um and fanned out to
registers between 1,120 and 1,232 um, so its wire alone took about 500 ps
after the control logic.

Run 2 also showed that the channels between the banks came to 12.2 um in
places, because each bank's position was rounded to the 0.432 um grid on its
own. The floorplan check failed on it. Run 3 rounds the step between banks
instead, and the channels are 11.86 um everywhere.

Runs 4 and 5 placed the top of commit ``eb4d8ad``, where each station
registers its bank's response and the merge picks the next response a cycle
ahead. The top shrank to 48,660 cells and 24,991 flops, and the merge misses
fell from -931 ps to -191 ps (run 4) and -134 ps (run 5, on the taller bank of
run 5). The scan enable paths remain, as above. What is left on ``core_clk``
in run 5 is mostly wire between the relays and the banks, and inside the
response merge:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - worst slack
     - endpoints
   * - ``g_relay[*].u_relay.lk_row[*]``, ``lk_valid``, ``gb_valid``
     - ``g_bank[*].u_bank/lk_row[*]`` and the other link inputs
     - -161 ps
     - 8
   * - ``u_rsp_merge_1.out_beat[*]``
     - ``u_rsp_merge_2.out_beat[*]``
     - -134 ps
     - 4
   * - ``g_bank[*].u_bank/ev_axi_error``, ``ev_hit``, ``ev_writeback``
     - ``g_relay[*].u_relay.axi_errors[*]``, ``hits[*]``, ``writebacks[*]``
     - -121 ps
     - 7
   * - ``u_rsp_merge_1.candidate[*]``, ``u_rsp_merge_2.candidate[*]``
     - their own ``out_beat[*]``
     - -119 ps
     - 34
   * - ``g_bank[*].u_station.read_slot[*]``
     - ``u_rsp_merge_2.out_beat[*]``
     - -115 ps
     - 7

The worst of these runs from relay 1 to the link inputs of bank 7::

  Startpoint: g_relay[1].u_relay.lk_row[4]$_DFF_P_
  Endpoint: g_bank[7].u_bank (rising edge-triggered flip-flop clocked by core_clk)
     100.4  100.4 v g_relay[1].u_relay.lk_row[4]$_DFF_P_/QN
                    (ten buffers over the wire)
     816.2          data arrival time
    -314.4  655.6   library setup time
            -160.6  slack (VIOLATED)

The bank's timing view asks for 314 ps of setup at ``lk_row``, because inside
the bank ``lk_row``, ``lk_valid`` and ``gb_first`` pass through logic into the
tag macros' address and enable pins without a register. The partition's port
rules put a register behind every bank input.

A relay drives the link inputs of several banks and counts the events of
several banks, so these paths cross up to about four bank widths (about
750 um) in one cycle. The plan keeps every register-to-register wire to about
400 um.

Two changes of the flow were tried on the netlist of run 5. A timing-driven
first placement (run 5a) pulled the response merge apart, and its worst
``core_clk`` path fell to -580 ps. Keeping the channels between the banks
free of cells (run 5b), as the specification plans, put the relays and merge
stages into the bands only, and the worst path fell to -694 ps, on the
relays' gradient data into the banks. Neither was kept.

The response output FIFO stood about 450 um west of the response pins in run
5, which is why ``rsp_valid`` missed its 450 ps output budget by 45 ps. The
plan keeps that FIFO within about 100 um of the north-east corner. Run 5c
held the FIFO's and its reset synchronizer's 1,611 registers in a region of
the last 100 um of the north band and the upper 130 um of the east strip.
Their logic, which has no names of its own in the netlist, stayed outside,
and the FIFO's own paths became the worst of the level:

.. list-table::
   :header-rows: 1

   * - path
     - run 5
     - run 5c
   * - worst ``core_clk`` path
     - -161 ps
     - -642 ps (``u_rsp_out.u_fifo.count[*]`` to ``u_rsp_out.head_beat[*]``)
   * - ``rsp_*`` outputs
     - -45 ps
     - -328 ps
   * - ``rsp_ready`` input
     - +48 ps
     - -148 ps
   * - AXI outputs and inputs
     - +225 ps, +326 ps
     - +232 ps, +361 ps

The region was not kept. Holding the registers alone pulled them away from
their own logic, which the netlist does not name and a region cannot hold.
A small output stage by the pins, with the FIFO's storage further west,
would let the corner hold what the pins need; that is a change of the RTL.

All figures are after placement with estimated wires and ideal clocks. The
bank's timing views come from its placed database, so every path into or out
of a bank is an estimate.

Runs 7 to 9 placed the top of RTL commit ``2a3a20b``, in which the banks are
named ``u_bank_0`` to ``u_bank_7`` and the response merge is retimed, around
eight copies of the bank abstracts of the same runs. The top has 38,879 cells
and 22,569 flops. The constraints now time ``scan_en`` into the ring
registers on ``ring_clk``, so the worst path of the level is a ``core_clk``
path. Run 9, on the bank of 180.25 x 235.44 um, has a die of 1,549.58 x
257.04 um, 6.03:1::

  timing: 5_place WNS -399.6 ps, TNS -20531.4 ps, hold -8.2 ps, area 353369 um2 with macros, utilization 89.6%

.. list-table::
   :header-rows: 1

   * - start
     - end
     - run 7
     - run 8
     - run 9
   * - ``g_station[*].u_station.read_slot[*]``
     - ``u_rsp_merge_west.out_beat_n[*]`` or ``u_rsp_merge_east.out_beat_n[*]``
     - -171.8 ps
     - -146.9 ps
     - -399.6 ps
   * - ``u_rsp_merge_west.out_beat_n[*]``
     - ``u_rsp_merge_east.out_beat_n[*]``
     - -262.0 ps
     - -272.5 ps
     - -299.7 ps
   * - ``u_rsp_out.head_beat_n[*]``
     - ``rsp_data[*]`` (output budget 450 ps)
     - -209.7 ps
     - not kept
     - -210.5 ps
   * - ``g_relay[1].u_relay.gb_first``, ``gb_data_n[*]``
     - ``u_bank_7`` link inputs
     - -172.6 ps
     - -181.1 ps
     - -184.7 ps

The timing report of run 8 was overwritten by run 9 before its output paths
were noted. The die grew by 3.5 um between runs 8 and 9 and nothing else changed, yet the
worst path moved by 127 ps, so the top's placement is far from settled on
these paths. In run 7 the west merge stage's beat register reached the east
stage's through a dozen buffers, six of them driving about 30 fF of wire
each, and those buffers and wires took about 1,000 ps of the path: the two
stages stand far apart. The response output registers miss their 450 ps
output budget by about 210 ps in runs 7 and 9, and the relays still reach the
bank at the far end of their half. These belong to the top's retiming; no
change of the flow was tried on these runs.

All figures are after placement with estimated wires and ideal clocks, and
the bank's timing views come from its placed database, so every path into or
out of a bank is an estimate.
