B0 revision as an ECO on the routed top
=======================================

B0 moves the response link (``rsp_valid``, ``rsp_ready``, ``rsp_last``,
``rsp_tag``, ``rsp_data``) from the east end of the north edge to the east
edge, tightens the response outputs from 450 to 550 ps of output delay and
the AXI port from 400 to 500 ps each way, and keeps the RTL. It is built as
an ECO on the routed database of top run R22 rebuilt from an empty build
folder (flow ``39096bb``, RTL ``89ae533``, bank run 15's views), which
``make final-emc_top`` wrote as ``build/emc_top/8_final.odb`` at +1.3 ps of
setup at SS and +4.0 ps of hold at FF. The ECO is ``eco/emc_top_b0.tcl``
with the B0 constraints in ``eco/constraints/``, run by ``eco/eco.mk`` with
the router at 4 threads, and the A0 top's own ``final.tcl`` then fills,
extracts and writes the final layout under ``build/emc_top_b0/``.

What the ECO does
-----------------

The script opens the A0 database, takes out the fillers and times it on
A0's own extraction, once with the A0 budgets and once with B0's. It records
every cell and the 1,877 cells of the two clock trees (buffers, inverters
and clock gates reached from ``core_clk`` and ``ring_clk``). The 267 response
ports are then found by query in the agreed order and placed with
``place_pin`` on M6, the flow's layer for pins across vertical edges, from
the top row of the core southward at 0.128 um, the pitch of the A0 north
pins (two M6 tracks). ``rsp_valid`` is at y = 278.848 um and ``rsp_data[255]``
at 244.800 um, so the link spans the north band. The wires of the moved
ports are destroyed, the buffer of ``rsp_ready`` goes beside its new pin,
and the nets are routed in an incremental session before any repair.

Up to four rounds then repair on extracted wires: ``repair_design`` where a
limit is broken, ``repair_timing -setup`` without pin swaps, and
``repair_timing -hold``, with the clock tree's cells and nets marked
``dont_touch``. Each round ends with the changed nets routed in detail and
a new extraction. For ``detailed_placement`` every start cell whose master
and place are unchanged is locked, and gets its status back after it. The
ECO fails if a locked cell or a clock tree cell has moved or changed size.

Two fixes were needed beyond plain repair. A0's hold repair strung up to
seven hold buffers on some AXI paths, and setup repair never removed them,
so each round shrinks the hold buffers on the paths that miss setup to
``BUFx2_ASAP7_75t_R`` where hold at FF keeps its 4 ps margin, and removes
those whose whole delay hold can spare (487 shrunk and 26 removed in the
first round). The router's setup repair also stopped early with
99,000 um² of the core free, because of its price of area per picosecond,
so ``tools/eco_hooks.tcl`` raises that price for the ECO.

Results
-------

Worst setup slack at SS and the number of ends that miss, on the port
groups that B0 changes, from ``build/emc_top_b0/logs/7_eco.log``:

.. list-table::
   :header-rows: 1

   * - layout and budgets
     - response outputs
     - ``rsp_ready``
     - AXI outputs
     - AXI inputs
     - WNS, TNS (ps)
   * - A0, A0 budgets
     - +4.9
     - +1.4
     - +60.7
     - +13.9
     - +1.3, 0
   * - A0, B0 budgets
     - -95.1 (69 of 266)
     - +1.4
     - -39.3 (141 of 330)
     - -86.1 (85 of 407)
     - -95.1, -6,952
   * - pins moved, before repair
     - -121.6 (132)
     - -36.6 (12 of 21)
     - -39.3 (141)
     - -86.1 (85)
     - -121.6, -10,637
   * - B0 after the ECO
     - -3.3 (3)
     - -13.8 (5)
     - +0.6
     - -2.5 (1)
     - -13.8, -62.5

Hold at FF is +4.1 ps after the ECO, no pin is over its slew or load limit,
and the router left no violation and no wiring fault. The final stage
reads the same -13.8 ps and +4.1 ps on its own extraction.

The script went through four forms, each run from the same A0 database:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - response outputs
     - ``rsp_ready``
     - AXI outputs
     - AXI inputs
   * - B1
     - every start cell put back and locked, a resize kept only where it
       fits in place
     - -122.0
     - -38.3
     - -26.8
     - -48.1
   * - B2
     - resized cells and cells moved by repair legalized
     - -3.3
     - -17.1
     - -6.9
     - -10.5
   * - B3
     - higher price of area, ``rsp_ready``'s buffer beside its pin
     - -2.1
     - -14.8
     - -4.9
     - -8.2
   * - B4
     - hold buffers shrunk or removed on late paths
     - -3.3
     - -13.8
     - +0.6
     - -2.5

In B1 the repair's resizes that did not fit in place were undone, and the
next round set them back to A0's sizes, so slack went back and forth
between -95.7 and -122.0 ps.

Cells touched
-------------

``eco/touched_cells.py`` compares the B0 DEF with A0's, and the make target
fails above 10% or on any change to a clock tree cell, a new flop or a moved
macro::

  touched: 116268 cells in the start, taps and fill left out
  touched: added       1327    1.14%
  touched: removed       26    0.02%
  touched: resized     2034    1.75%
  touched: moved        636    0.55%
  touched: in all       3480    2.99% of at most 10%
  touched: clock trees of core_clk, ring_clk: 1877 cells in the start, 1877 after
  touched: 8 macros compared, 0 flops added

It was seen to fail with ``--limit 0.1`` on the same DEFs (2.99% over 0.1%)
and on a copy of A0's DEF in which ``clkbuf_leaf_62_core_clk`` was moved by
0.54 um (1 fault, exit 1).

Why B0 does not close
---------------------

The specification's B0 section says that A0 keeps at least 100 ps of slack
on every response and AXI port path. In the flow's timing R22 rebuilt keeps
4.9 ps on the response outputs, 1.4 ps on ``rsp_ready``, 13.9 ps on the AXI inputs and
60.7 ps on the AXI outputs, so B0's 100 ps are taken from paths that had
none to give. The output registers of the response link
(``u_rsp_out.head_beat_n``) sit at x = 1,261.8 to 1,457.8 um along the
north band, 223 to 419 um from the east edge, and are clocked at about
691 ps, against the 614 ps at which the output budget's reference register
is captured at SS with the early derate. Repair recovered these paths to
-3.3 ps in the flow's timing, where three ends miss, and the sign-off
passes them (see below).

Six of the nine ends that still miss are clock gate enables, whose check is
made at the gate's clock pin, up the tree from its registers. The worst runs
from the moved ``rsp_ready`` pin through its buffer and 152 um of wire to the
first gate (about 100 um more than from the A0 pin), then through four gates
and two buffers to the response FIFO's entry gate, 325 um west of the pin::

  clock network delay (propagated)   701.6
  input external delay               450.0   1151.6  rsp_ready (in)
  port_buffer_11 .. rebuffer59927             1452.7  u_rsp_out.u_fifo.g_entry[2].g_gated.u_gate.u_icg/ENA
  clock network delay (propagated)   537.0   1537.0
  clock uncertainty                  -30.0
  library setup time                 -69.1
  slack                                        -13.8

The gate's clock arrives 165 ps before the budget's reference. A0 mended
the entry gates' enables by delaying their clocks by one buffer each, a
change of the clock tree that B0 may not make, and the last two rounds of repair
changed nothing on these paths. The AXI input that misses by 2.5 ps is of the
same kind (``axi_wready`` into a W queue entry gate, ``ICGx6p67DC`` with
115 ps of setup). The remaining misses need the response FIFO's clock gates,
which are clock tree cells, and the control logic before them nearer the
east edge, or a later clock at those gates. Both change A0's clock tree, so
B0 cannot close on A0's layout within the rules of the ECO.

Sign-off trial
--------------

``signoff run signoff/emc_top_b0.toml --only frozen,equiv,slack,electrical
-j 4 --out build/signoff/emc_top_b0_trial`` (signoff 1.6d) on the layout
above:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv
     - pass, 6 of 6 items, with ``scan_en`` at 0
   * - frozen
     - pass, 4 of 4 items (ports, logic, clock tree and outline against
       A0's ``final.def``)
   * - slack
     - fail, 35 of 36 items: setup in ``func`` at SS -13.5 ps, 6 of 57,979
       endpoints miss by 55.0 ps in all; hold +4.1 ps at FF; output setup
       +74.3 ps at SS (``rsp_valid``)
   * - electrical
     - pass, 19 of 19 items

The five ends that the command's report lists are the response FIFO's
gate enables from ``rsp_ready``, at -13.5 to -7.9 ps, each 0.3 ps better
than in the flow's timing. The sixth is not listed, and in the flow's
timing the next is the AXI gate enable at -2.5 ps. The response outputs
pass at sign-off with 74.3 ps in hand where the flow gives -3.3 ps, because
the sign-off times each corner in a session of its own and takes another
register as the mean clock arrival (``u_relay_far.g_port[0].data_n[184]``,
against ``g_station[3]`` in the flow). The command's figures agree with the
touched-cell count: 1,327 cells added, 26 removed, 2,034 resized and 636
moved, with 6,454 nets rerouted.

The frozen check starts from A0's ``final.def``, because the sign-off's
timer cannot read the router's database. It keeps no placement: B0 moves
resized cells and removes hold buffers, and the check of placement counts
every such cell. The macros' places are held by ``eco/touched_cells.py``.

In the functional mode the locked limits' entries for ``rsp_*`` and
``axi_*`` come ahead of B0's own, so the command judges the SDC's port
delays against 0.450 ns on the response link and 0.400 ns on the AXI port,
which the 0.550 and 0.500 ns of the B0 SDC exceed. In the shift mode B0's
entries bind (0.550 ns out and 0.450 ns in on the response link, 0.500 ns
on the AXI port).

Not checked
-----------

The stages were run with ``make -f Makefile -f eco/eco.mk
final-emc_top_b0`` on the A0 build above, so a rebuild of both revisions
from an empty build folder was not made. The ECO was not run through the
whole sign-off: DRC, LVS, routing, antenna, clocks, sdc, constrained,
exceptions, gatesim and the scan shift of the B0 netlist were not run, and
the bank took no part. No report of the bank's timing views was made, since
B0 leaves the bank unchanged.

B0 on top run R23
-----------------

The A0 top changed after these runs: R23 is R22's flow on the views of bank
run B19 (commit ``26f78bd``), and the ECO was run on it unchanged
(``make final-emc_top_b0``, commit ``0174e6c``). On R23 the response
link's ``rsp_ready`` paths have 60 ps in hand against B0's budgets before
the pins move, where R22 had 1.4 ps, and two rounds of repair closed every
port group:

.. list-table::
   :header-rows: 1

   * - layout and budgets
     - response outputs
     - ``rsp_ready``
     - AXI outputs
     - AXI inputs
     - WNS (ps)
   * - A0 (R23), B0 budgets
     - -56.1 (40 of 266)
     - +60.0
     - -31.3 (128 of 330)
     - -98.5 (329 of 392)
     - -98.5
   * - pins moved, before repair
     - -100.0 (135)
     - +14.2
     - -31.3 (128)
     - -98.5 (329)
     - -100.0
   * - after round 1
     - -16.6 (123)
     - +14.2
     - -7.4 (2)
     - -11.3 (3)
     - -16.6
   * - after round 2, B0 final
     - +17.6
     - +6.4
     - +49.0
     - +8.7
     - +3.9

Hold at FF is +4.3 ps, and the final stage reads +3.9 ps and +4.3 ps on
its own extraction. The cells touched, against R23's 114,808::

  touched: added        503    0.44%
  touched: removed     1309    1.14%
  touched: resized     5547    4.83%
  touched: moved       2729    2.38%
  touched: in all       7603    6.62% of at most 10%
  touched: clock trees of core_clk, ring_clk: 2149 cells in the start, 2149 after
  touched: 8 macros compared, 0 flops added

The sign-off run of this B0 (``--only frozen,equiv,slack,electrical``) was
started and stopped after its equivalence check had passed (6 of 6 items),
to leave the machine's memory to A0's timing checks, so frozen, slack and
electrical were not judged on it. The figures above are the flow's.

A0's own margins on these paths are still far under the 100 ps of the
specification's B0 section, and the response registers still stand where
R22 has them, so B0 closes here by repair, with 6.6% of the cells touched,
not by the layout that the specification plans.

B0 on top run R24
-----------------

Top run R24 is the A0 top laid out again on the RTL of commit ``bef4637``
(see ``top_signoff.rst``), and the ECO was run on it unchanged but for the
setup goal of 4 ps that its rounds now share with A0's (commit
``0fc1985``). Repair stopped after its first round:

.. list-table::
   :header-rows: 1

   * - layout and budgets
     - response outputs
     - ``rsp_ready``
     - AXI outputs
     - AXI inputs
     - WNS (ps)
   * - A0 (R24), B0 budgets
     - -50.1 (13 of 266)
     - +2.9
     - +3.8
     - -92.6 (70 of 395)
     - -92.6
   * - pins moved, before repair
     - -88.7 (65)
     - -29.7 (8 of 25)
     - +3.8
     - -92.6 (70)
     - -92.6
   * - after round 1
     - -25.0 (63)
     - -29.8 (8)
     - +3.8
     - -26.6 (12)
     - -29.8
   * - after round 4, B0 final
     - -19.7 (62)
     - -29.8 (8)
     - +3.8
     - -26.6 (12)
     - -29.8

Hold at FF is +5.2 ps. The ECO touched 208 cells (0.20%: 21 added, 40
removed, 144 resized, 29 moved) and left the 1,908 cells of both clock trees
as they were. The misses are the same kind as on R22. The eight
``rsp_ready`` ends are enables of the response FIFO's entry gates, and the
twelve AXI ends are enables of the W queue's entry gates from
``axi_wready``. Each gate's clock arrives about 160 ps before the budget's
reference and its setup time is 113 to 124 ps::

  clock network delay (propagated)   602.6
  input external delay               500.0   1102.6  axi_wready (in)
  port_buffer_5 .. clkgate_enable59246        1323.6  ..u_w_queue..g_entry_1__g_gated_u_gate_u_icg/ENA
  clock network delay (propagated)   440.2   1440.2
  clock uncertainty                  -30.0
  library setup time                -113.1
  slack                                        -26.6

No repair of the data path reaches them, and the gates are clock tree cells
that B0 may neither move nor delay. The response outputs miss because the
response FIFO's head stands at x = 1,253 to 1,451 um, 230 to 430 um from
the east edge where B0 puts the pins.

A0 laid out with B0's budgets (run E1)
--------------------------------------

Run E1 asked whether A0 can be laid out for B0 without a change of its
structure. It is R24's flow with the layout flow's constraints giving the
response link 550 ps and the AXI port 500 ps, B0's budgets, at A0's pins,
in a build folder of its own on the same netlist and bank views. The
sign-off's constraints were not changed. E1 placed at +16.1 ps (R24:
+80.3 ps), left -82.0 ps after repair on the global route (R24: -24.2 ps)
and ended its four rounds of repair on the routed layout at -62.0 ps.
Timed on its final extraction:

.. list-table::
   :header-rows: 1

   * - port group, B0 budgets at A0's pins
     - worst setup (ps), ends that miss
   * - response outputs
     - +53.4, 0 of 266
   * - ``rsp_ready``
     - -62.0, 12 of 24 (the response FIFO's entry and head gates)
   * - AXI outputs
     - -37.6, 300 of 330
   * - AXI inputs
     - +0.5, 0 of 393

``req_ready``, which keeps A0's 450 ps, missed by 48.1 ps, so E1 is not an
A0 either. With the placement pulled towards B0's budgets, the misses moved
to the clock gates behind the ready inputs and to the AXI outputs, and
repair left them there. E1 was not taken, and its constraint change is not
in the flow. No run was made with the clocks of those gates and registers
set for B0's budgets, which is a change of A0's clock tree.

``signoff run signoff/emc_top_b0.toml --only frozen,equiv,slack,electrical
-j 3`` on B0 of R24::

  PASS  equiv        6 of 6 items passed, 245 s
  PASS  frozen       4 of 4 items passed, 801 s
  PASS  electrical   19 of 19 items passed, 4390 s
  FAIL  slack        35 of 36 items passed, 4393 s
          fail setup/func/SS: -0.029213 ns (at least 0), rsp_ready to clone_1_u_rsp_out_u_fifo_g_entry_3__g_gated_u_gate_u_icg/ENA; 19 of 58500 endpoints miss, by 0.3137 ns in all

The response outputs, which the flow reads at -19.7 ps, pass at sign-off, as
on R22. The pending row ``emc_top_b0:slack`` holds the figure. The other
groups of B0's sign-off were not run.

A0 laid out for B0 (runs R25 to R29)
------------------------------------

B0's misses on R24 are clock gate enables behind ``rsp_ready`` and
``axi_wready``. Their gates are ``ICGx5p33DC`` and ``ICGx6p67DC`` cells, which
the tree builder chose when it copied and sized the gates. The kit's DC gates
need 107 to 113 ps of enable setup at SS with sharp edges, the other gates
(``ICGx1`` to ``ICGx5``) 57 to 65 ps, so a DC gate costs each of these paths
about 50 ps that B0 cannot win back. Five runs of A0 were made from R24's
flow, each with the routed repair's slew fix of ``top_signoff.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - change from R24
     - A0 (flow, SS and FF)
     - B0 (flow)
   * - R25
     - layout constraints give ``rsp_ready`` 60 ps and the AXI readies
       110 ps more input delay
     - stopped at the global route, -136.4 ps (``u_input.commit_ready`` into
       the middle relay's data registers)
     - not made
   * - R26
     - R25 with the response pins in the last 40 um of the north edge
     - -70.3 ps against those constraints, +4.9 ps hold
     - -85.8 ps after one round, AXI ready gate enables behind up to seven
       hold buffers, not finished
   * - R27
     - every top clock gate kept to ``ICGx1`` to ``ICGx5``
     - +5.1 ps, +0.6 ps, one pin at 5.8% of its slew limit in hand
     - +1.6 ps, +0.5 ps
   * - R28
     - R27's repair with the wire split and a hold goal of 2 ps
     - +5.1 ps, +4.2 ps
     - +1.6 ps, +4.3 ps, 2.45% of the cells touched
   * - R29
     - only the 53 gates behind the ready inputs taken off the DC sizes
     - +8.9 ps, +4.3 ps
     - +3.3 ps, +4.3 ps, 0.82% of the cells touched

The larger input delays of R25 and R26 moved the placement, and the ready
inputs' paths to the AXI queues carry hold buffers that the registers behind
them need at FF, so those paths did not come within B0's budgets and the
constraint change was dropped. Barring the DC gates from the whole tree (R27,
R28) closed B0, but the top's tree came out about 110 ps later (its registers
at 723 to 749 ps before matching, against 542 to 569 ps in R29), the spine
was delayed by six buffers to meet it, and the banks' insertion would have
grown by as much. R29 lets the tree builder use every size, and then resizes
the gates whose enables the ready inputs reach (found by their fan-out, with
their copies) to the nearest non-DC gate.

B0 on R29, by port group (from ``build/emc_top_b0/logs/7_eco.log``)::

  timing: a0_budgets response outputs setup    40.9 ps, 0 of 266 ends miss
  timing: a0_budgets rsp_ready        setup    13.9 ps, 0 of 25 ends miss
  timing: a0_budgets AXI outputs      setup   110.6 ps, 0 of 330 ends miss
  timing: a0_budgets AXI inputs       setup     8.9 ps, 0 of 395 ends miss
  timing: 7_b0_pins response outputs setup   -92.9 ps, 29 of 266 ends miss
  timing: 7_b0_pins rsp_ready        setup   -20.0 ps, 4 of 25 ends miss
  timing: 7_b0_pins AXI outputs      setup    10.6 ps, 0 of 330 ends miss
  timing: 7_b0_pins AXI inputs       setup   -91.1 ps, 46 of 395 ends miss
  timing: 7_b0_4 response outputs setup    24.1 ps, 0 of 266 ends miss
  timing: 7_b0_4 rsp_ready        setup     3.3 ps, 0 of 25 ends miss
  timing: 7_b0_4 AXI outputs      setup    25.0 ps, 0 of 330 ends miss
  timing: 7_b0_4 AXI inputs       setup     4.9 ps, 0 of 395 ends miss

and the cells touched::

  touched: 102288 cells in the start, taps and fill left out
  touched: added        337    0.33%
  touched: removed        0    0.00%
  touched: resized      497    0.49%
  touched: moved        118    0.12%
  touched: in all        836    0.82% of at most 10%
  touched: clock trees of core_clk, ring_clk: 1908 cells in the start, 1908 after
  touched: 8 macros compared, 0 flops added

A0's own margins on the port paths stay under the 100 ps that the
specification's B0 section once planned. The specification now states what
A0 does for B0 and that B0's repair recovers the rest. B0's ECO script takes
the same slew and hold changes as A0's repair stage.

Sign-off of B0 on R29
---------------------

``signoff run signoff/emc_top_b0.toml`` in three groups, each with
``--only`` and a folder of its own (signoff 1.6d)::

  PASS  equiv        6 of 6 items passed, 126 s
  PASS  frozen       4 of 4 items passed, 432 s
  PASS  electrical   19 of 19 items passed, 2408 s
  PASS  parasitics   3 of 3 items passed, 2415 s
  FAIL  slack        36 of 37 items passed, 2418 s
          fail pending/*: nothing fails under the pending row emc_top_b0:slack: remove the row
  PASS  corners      11 of 11 items passed, 2418 s
  PASS  exceptions, clocks, constrained, sdc
  PASS  lock, size, design, structure, rtl, placement, bench (16 of 16),
        crossings, coverage, gatesim (24 of 24), mutants (2 of 2), levels,
        goals (4 of 4)

Every timing item passes: setup +4.2 ps in ``func`` at SS (``rsp_ready``
into a response FIFO entry gate, an ``ICGx5`` now), output setup +47.1 ps
(``rsp_data[33]``), hold +4.3 ps at FF in both modes, worst slew 0.2243 ns at
``rsp_data[80]``. The failing item is the command's demand that the pending
row ``emc_top_b0:slack`` go, and it was removed. The command counts 337
cells added, 497 resized, 118 moved and 1,437 nets rerouted, as
``eco/touched_cells.py`` does.

B0's layout checks did not all run. Its group of grid, macros, power, IR,
routing and LVS was killed for memory beside the top's layout group, and an
LVS run of its own was killed again at about 30 GB beside the top's routing
check. A third LVS run, alone on the machine at 6 jobs, passed::

  PASS  lvs          7 of 7 items passed, 1234 s

Grid, macros, power, IR, routing and DRC are not judged on B0.

B0 on top run R32
-----------------

Top run R32 (``top_spine.rst``) changes the clock spine's routing and the
match of the top's registers, and B0 was made on it again with the same ECO
script. Its repair ended in two rounds::

  timing: 7_b0_2 WNS 6.0 ps, TNS 0.0 ps, hold 9.9 ps, area 357351 um2 with macros, utilization 76.6%
  timing: 7_b0_2 response outputs setup     6.0 ps, 0 of 266 ends miss; hold   97.5 ps, 0 of 266 miss
  timing: 7_b0_2 rsp_ready        setup     7.8 ps, 0 of 25 ends miss; hold   80.1 ps, 0 of 25 miss
  timing: 7_b0_2 AXI outputs      setup    30.6 ps, 0 of 330 ends miss; hold   52.8 ps, 0 of 330 miss
  timing: 7_b0_2 AXI inputs       setup     6.3 ps, 0 of 395 ends miss; hold   17.9 ps, 0 of 395 miss
  touched: in all        313    0.33% of at most 10%
  touched: clock trees of core_clk, ring_clk: 1909 cells in the start, 1909 after

It added 20 cells, resized 293 and moved 72 of R32's 94,174 (R29: 337, 497
and 118). The sign-off in groups, each with ``--only`` and a folder of its
own (signoff 1.6d)::

  PASS  equiv        6 of 6 items passed, 133 s
  PASS  frozen       4 of 4 items passed, 452 s
  PASS  electrical   19 of 19 items passed, 2536 s
  PASS  parasitics   3 of 3 items passed, 2540 s
  PASS  slack        36 of 36 items passed, 2544 s
  PASS  corners      11 of 11 items passed, 2544 s
  PASS  exceptions   3 of 3 items passed, 5206 s
  PASS  clocks       16 of 16 items passed, 5207 s
  PASS  constrained  19 of 19 items passed, 5207 s
  PASS  sdc          23 of 23 items passed, 5208 s

Setup is +3.9 ps in ``func`` at SS (``axi_arready`` into the AR queue's
credit register) and hold +9.9 ps at FF (the response head register into a
response FIFO entry), in both modes, with the worst slew at 0.2249 ns. The
frozen check counts 20 cells added, 293 resized, 72 moved and 619 nets
rerouted, with no change to ports, logic, clock tree or outline.

B0's layout group, grid, macros, power and routing at 3 jobs, ran to the
end for the first time::

  PASS  grid         7 of 7 items passed, 1510 s
  PASS  power        4 of 4 items passed, 2094 s
  PASS  macros       7 of 7 items passed, 2676 s
  PASS  routing      6 of 6 items passed, 4267 s

The power check gives 701.5 mW. LVS then ran alone beside the top's
routing check, at 2 jobs::

  FAIL  lvs          7 of 8 items passed, 1247 s
          fail pending/*: nothing fails under the pending row emc_top_b0:lvs: remove the row

Every LVS item passes, and the row, written while the run was thought too
large to finish, was removed. IR and DRC were not run on this B0, and they
are open at the top as well.
