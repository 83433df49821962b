Gate-level checks
=================

Two checks run a level's netlist in the simulator, in four states, with the
kit's cell models and the SRAM models of ``tb/models``. The cell models'
specify blocks are left out, so every cell is zero-delay, and every flop
starts unknown. The scan shift check shows that every scan chain shifts a
pattern in and out. The X check shows that no control output is unknown
after reset. Both passed on the bank's netlists after placement and after its
clock tree, and on the top's netlist after placement with each of them under
it. Each was seen to fail on broken copies of those netlists.

The figures below come from the checks at commit ``e855475``, run on
2026-12-20 between 22:48 and 22:53 UTC. At commit ``5fc674a`` both checks
were run again on the final netlist of bank run 15, the routed bank of the
present outline, and passed: its four chains of 3,383 and 3,384 flops
shifted with no mismatch, and 1,038 samples after reset held no unknown
control output.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``scan-shift-emc_bank``, ``scan-shift-emc_top``
     - traces the chains of the level's netlist and shifts a pattern through
       them
   * - ``xcheck-emc_bank``, ``xcheck-emc_top``
     - resets the level from an unknown state and samples the control
       outputs
   * - ``scan-shift-selftest``, ``xcheck-selftest``, ``gate-selftest``
     - build broken copies of the netlists and require each check to fail on
       them

The four checks are added to ``SIGNOFF_CHECKS``, so ``make signoff`` runs them
after the sign-off command. By default they read ``build/emc_bank/final.v``
and ``build/emc_top/final.v``, and they fail while those files do not exist.
To check an earlier stage, you set the netlists on the command line::

   make scan-shift-emc_top GATE_NETLIST_emc_bank=build/emc_bank/6_cts.v \
     GATE_NETLIST_emc_top=build/emc_top/5_place.v

The top's checks read the bank's netlist under the top. Results go to
``build/gate/LEVEL/scan`` and ``build/gate/LEVEL/xcheck`` (``GATE_DIR`` moves
them), each with ``sim.log``. The simulator's command line is ``sim_gate`` in
``tools/sim.mk``, pinned to two threads.

The kit has Verilog models of its RVT cells only. The make file therefore
writes copies with the LVT and SLVT cell names into ``build/gate/cells`` and
lists them in ``cells.f`` beside the kit's own files. The platform's
``empty.v`` gives the fill, tap and decap cells. The platform's ``dff.v`` is
not read, because it replaces the kit's flops with two-state ones.

Netlists
--------

.. list-table::
   :header-rows: 1

   * - file
     - stage
     - written (UTC)
     - RTL
   * - ``build/emc_bank/5_place.v``
     - placement and repair
     - 22:30
     - the checkout at ``ee2be36``
   * - ``build/emc_bank/6_cts.v``
     - clock tree
     - 22:31
     - the checkout at ``ee2be36``
   * - ``build/emc_top/5_place.v``
     - placement and repair
     - 20:38
     - ``2a3a20b`` (run 9)

The bank's RTL is that of ``ee2be36`` because the hash of every RTL file in
the synthesis run record matches that commit. No bank file has changed since
``2a3a20b``, so the bank under the top has the RTL of run 9's bank. The top of
run 10 (``98860c6``) was not in the flow's build folder. The checks read
copies of the three files in ``build/gate/netlists``, whose sha256 sums start
with ``06b3d92d``, ``8b8b5ba7`` and ``a37bf481`` in the order of the table. The
flow wrote the bank's ``6_cts.v`` again at 22:52 with another clock tree
(``be40d943``), and both bank checks passed on that netlist too.

Scan shift
----------

``tests/gate/netlist.py`` follows each ``scan_in`` port through buffers,
inverters and the SI and QN pins of each scan flop to the ``scan_out`` port of
the same index. At the top it enters each bank through its ``scan_in`` pin
and continues from the matching ``scan_out`` pin. The trace fails on a chain
that stops short, branches into two scan inputs, loops or mixes clocks, on a
missing port, on a chain count other than ``BANK_CHAINS`` or ``TOP_CHAINS`` of
``emc_pkg``, on a cell without a model, and on any scan flop that is on no
chain. It passes each chain's length, inversion parity and clock to the
testbench.

The testbench holds ``scan_en`` at 1, runs ``core_clk`` and ``ring_clk`` at
10 ns with ``ring_clk`` a quarter period later, and drives every other input
to 0. On its own clock each chain of length L receives 2L bits of a 31-bit
LFSR (x^31 + x^28 + 1), which gives both values and runs of up to 30 equal
bits. From edge L on, every bit on ``scan_out`` is compared with the bit sent
L edges earlier, inverted where the chain inverts an odd number of times.
That unloads every loaded bit, L + 1 comparisons a chain. Each SDFH flop has
only its QN output, so every flop inverts. The remaining inversions are
inverters that the flow placed on the chain nets.

.. list-table:: Bank chains
   :header-rows: 1

   * - chain
     - flops
     - inversions, ``5_place``
     - inversions, ``6_cts``
   * - 0
     - 3,383
     - 3,473
     - 3,473
   * - 1
     - 3,383
     - 3,423
     - 3,421
   * - 2
     - 3,383
     - 3,691
     - 3,691
   * - 3
     - 3,384
     - 3,532
     - 3,534

All 13,533 scan flops of the bank are on a chain, every chain on ``core_clk``.

.. list-table:: Top chains, top ``5_place``
   :header-rows: 1

   * - chain
     - clock
     - flops
     - inversions, bank ``5_place``
     - inversions, bank ``6_cts``
   * - 0
     - ``core_clk``
     - 27,064
     - 27,784
     - 27,784
   * - 1
     - ``core_clk``
     - 27,064
     - 27,384
     - 27,368
   * - 2
     - ``core_clk``
     - 27,064
     - 29,528
     - 29,528
   * - 3
     - ``core_clk``
     - 27,072
     - 28,256
     - 28,272
   * - 4
     - ``core_clk``
     - 22,375
     - 22,375
     - 22,375
   * - 5
     - ``ring_clk``
     - 194
     - 194
     - 194

Chains 0 to 3 pass through ``u_bank_0`` to ``u_bank_7`` in that order and hold
only bank flops, eight times the bank chain of the same index. All 130,833
scan flops are on a chain (22,569 of the top and 13,533 in each bank).

The four-state run shifts the full pattern through the full length of every
top chain, 54,144 ``core_clk`` cycles, in about a minute and 1.2 GB. No
two-state run or shortened pattern was needed.

X check
-------

The bank's testbench runs ``core_clk`` at 1 ns with every input at 0, so no
request arrives and no credit returns. ``rst_n`` is low from the start until
0.1 ns after the 40th edge, which gives the bank the 40 ns that Interface asks
of a reset pin. Then 1,000 idle cycles follow. The outputs are sampled at every
falling edge from edge 2 on, because the bank registers ``rst_n`` at edge 1
and every flop of the bank takes its reset value at edge 2.

The top's testbench runs ``core_clk`` at 1 ns and ``ring_clk`` at 10 ns, with
``rsp_ready``, ``axi_awready``, ``axi_wready`` and ``axi_arready`` at 1 and every
other input at 0. Both resets are low from the start to 40.2 ns (40
``core_clk`` edges, 4 ``ring_clk`` edges), and 100 idle ``ring_clk`` cycles
follow. Each output is sampled at every falling edge of its own clock from
edge 3 on, because Interface requires the valid and ready outputs at 0 within
three edges of a reset's fall, on either clock.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs, never x or z
     - data outputs, known while their valid is 1
   * - bank
     - ``lk_credit``, ``gb_credit``, ``flush_done``, ``epoch_busy``, ``ev_hit``,
       ``ev_miss``, ``ev_writeback``, ``ev_axi_error``, ``rsp_valid``,
       ``aw_valid``, ``w_valid``, ``ar_valid``
     - ``rsp_data``, ``rsp_tag``, ``rsp_last``, ``aw_row``, ``w_data``,
       ``w_last``, ``ar_row``
   * - top
     - ``req_ready``, ``grad_ready``, ``rsp_valid``, ``axi_awvalid``,
       ``axi_wvalid``, ``axi_arvalid``, ``axi_bready``, ``axi_rready``,
       ``ring_out_valid``, and the fixed ``axi_awlen``, ``axi_awsize``,
       ``axi_awburst``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - ``rsp_data``, ``rsp_tag``, ``rsp_last``, ``axi_awid``, ``axi_awaddr``,
       ``axi_wdata``, ``axi_wlast``, ``axi_arid``, ``axi_araddr``,
       ``ring_out_frame``

``scan_out`` is not checked. With ``scan_en`` at 0 it is the last flop of each
chain, a data register.

In every run the sampled outputs were known at every sample. The testbenches
also report the edges before the check starts. In the bank all 12 control
outputs were unknown after edges 0 and 1. At the top the 8 valid and ready
outputs were unknown after ``core_clk`` edges 0 and 1 and known from edge 2,
and ``ring_out_valid`` was known from ``ring_clk`` edge 2. Edge 0 is the sample
at time 0. The fixed AXI fields are driven from tie cells and were never
unknown.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - netlists
     - result
     - simulation (s)
     - make target (s)
   * - scan shift, bank
     - ``5_place``
     - pass
     - 3
     - 8
   * - scan shift, bank
     - ``6_cts``
     - pass
     - 4
     - 10
   * - scan shift, top
     - top ``5_place``, bank ``5_place``
     - pass
     - 55
     - 66
   * - scan shift, top
     - top ``5_place``, bank ``6_cts``
     - pass
     - 51
     - 63
   * - X check, bank
     - ``5_place``
     - pass, 1,038 samples
     - 1
     - 4
   * - X check, bank
     - ``6_cts``
     - pass, 1,038 samples
     - 2
     - 5
   * - X check, top
     - top ``5_place``, bank ``5_place``
     - pass, 1,040 core and 101 ring samples
     - 8
     - 11
   * - X check, top
     - top ``5_place``, bank ``6_cts``
     - pass, 1,040 core and 101 ring samples
     - 8
     - 11

Other work shared the machine (load average about 9 on 15 cores), so the
times are upper figures.

Negative tests
--------------

``gate-selftest`` ran on the bank's ``6_cts`` and the top's ``5_place`` netlists
and passed in 108 s. Each case edits one pin in a copy of the netlist in
``build/gate/selftest`` and requires its check to fail with the line that
names the fault.

.. list-table::
   :header-rows: 1

   * - broken copy
     - lines of the failing check
   * - bank, SI of the middle flop of chain 1 left open
     - ``chains: chain 1 FAIL broken after 1691 flops, at
       u_lanes.g_lane[0].weight_word[120]$_DFF_P_ (net _10086_ reaches no scan
       input)``
   * - bank, SE of the middle flop of chain 2 tied to 0
     - ``scan: chain 2 length 3383: 3384 bits unloaded, 1684 mismatches from
       loaded bit 0, FAIL``, and chains 0, 1 and 3 pass
   * - top, SE of ``u_ring_node.ring_out_frame[32]`` on chain 5 tied to 0
     - ``scan: chain 5 length 194: 195 bits unloaded, 102 mismatches from loaded
       bit 0, FAIL``, and chains 0 to 4 pass
   * - bank, D of ``u_responses.rsp_valid`` left open
     - ``xcheck: rsp_valid is x at core_clk edge 2``, then ``xcheck: FAIL 1038
       unknown output samples``
   * - top, D of ``u_ring_node.ring_out_valid_q`` left open
     - ``xcheck: ring_out_valid is x at ring_clk edge 7``, then ``xcheck: FAIL 97
       unknown output samples``

An open D pin stands in for a flop whose reset gating was removed, since the
flop then loads an unknown. The top's ``ring_out_valid`` is the AND of that
register and the ring node's port gate, so it turns unknown only at edge 7,
when the gate opens after the release (the third ``ring_clk`` edge after
40.2 ns).

What the checks do not show
---------------------------

Neither check shows timing. The cells are zero-delay, so hold on the chains,
clock skew and the scan ports' budgets are left to static timing. The bank's
``6_cts`` netlist has a clock tree and shifted through it without a race in
zero delay. The top's ``5_place`` netlist still has ideal clocks.

The scan check shows shifting alone. Capture with ``scan_en`` at 0, pattern
coverage and the order of the flops in a chain are not checked.

The X check covers one reset from power-up with idle inputs. It does not show
that the outputs stay known under traffic or after a reset of one domain
while the other runs. No valid rose in these runs, so the rule for data
outputs was never exercised. The SRAMs hold unknown data throughout, and their
behavioural models treat an unknown enable as no access, so an unknown enable
would not show at their outputs.

No final netlist exists yet. The flow's netlists so far leave out the tap
cells that its DEF holds. A copy of the bank's ``6_cts`` netlist with a tap,
two fill and two decap cells of each flavour added passed both checks with
the same check files, so such cells are read. A final netlist written with power pins
would not match the cell models. The top netlist is that of run 9, so the checks must be run again on
the top of run 10 or later.

Routed bank and the top's clock tree
------------------------------------

Both checks were run again on the bank's routed netlist (``final.v`` of bank
run 11, flow commit ``e9a1abc``) and on the top's netlist after its first
clock tree (``6_cts.v`` of top run 12), with the routed bank under it. Both
passed::

  scan: chain 3 length 3384: 3385 bits unloaded, 0 mismatches, pass
  scan: PASS 4 chains shifted
  xcheck: PASS every control output known at every sample

  scan: chain 3 length 27072: 27073 bits unloaded, 0 mismatches, pass
  scan: chain 4 length 22698: 22699 bits unloaded, 0 mismatches, pass
  scan: chain 5 length 194: 195 bits unloaded, 0 mismatches, pass
  scan: PASS 6 chains shifted
  xcheck: PASS every control output known at every sample

The bank's shift took 4 s of simulation, the top's 54 s. The top has no
routed netlist yet, so the checks of the final top remain to be run.

Top with the relay copies
-------------------------

The top's RTL changed with the relays (``89ae533``), so both checks were
run again on its netlist after the clock tree of top run R13a (``6_cts.v``,
flow ``4df3b60``), with the routed bank of run 15 under it. Both passed::

  scan: chain 3 length 27072: 27073 bits unloaded, 0 mismatches, pass
  scan: chain 4 length 25957: 25958 bits unloaded, 0 mismatches, pass
  scan: chain 5 length 194: 195 bits unloaded, 0 mismatches, pass
  scan: PASS 6 chains shifted
  xcheck: 0 of 14 core outputs unknown after core_clk edge 2
  xcheck: PASS every control output known at every sample

The top's core chain grew from 22,698 to 25,957 flops with the copies. The
checks of the final top remain to be run.

Final top
---------

Both checks were run on the final netlist of top run R18 (``final.v``, flow
``9841cab``), whose chains were stitched again after the clock tree, with
the routed bank of run 15 under it (``make scan-shift-emc_top
xcheck-emc_top``). Both passed::

  scan: chain 4 length 25957: 25958 bits unloaded, 0 mismatches, pass
  scan: chain 5 length 194: 195 bits unloaded, 0 mismatches, pass
  scan: PASS 6 chains shifted
  xcheck: 0 of 14 core outputs unknown after core_clk edge 2
  xcheck: PASS every control output known at every sample

The same checks passed on the final netlist of top run R22 (flow
``bf638a9``), whose repair added port buffers, hold buffers and six clock
gate delays (``top_eco.rst``)::

  scan: chain 4 length 25957: 25958 bits unloaded, 0 mismatches, pass
  scan: chain 5 length 194: 195 bits unloaded, 0 mismatches, pass
  scan: PASS 6 chains shifted
  xcheck: 0 of 14 core outputs unknown after core_clk edge 2
  xcheck: PASS every control output known at every sample

On bank run B19 and top run R23 (commit ``26f78bd``), whose bank has the
clock window's leaf buffers, both levels passed again (``make
scan-shift-emc_bank xcheck-emc_bank scan-shift-emc_top xcheck-emc_top``)::

  scan: chain 3 length 3384: 3385 bits unloaded, 0 mismatches, pass
  scan: PASS 4 chains shifted
  xcheck: PASS every control output known at every sample
  scan: PASS 6 chains shifted
  xcheck: PASS every control output known at every sample

The first three lines are the bank's, the last two the top's over the eight
routed banks.
