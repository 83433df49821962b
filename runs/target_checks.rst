Target checks
=============

Four targets of the specification are not judged by the sign-off command:
the clock's insertion and skew over both levels, the SLVT share over all
levels, the utilization of each bank, and timing across the hierarchy. Each
has a script of the project's own under ``scripts/``, run in the router with
OpenROAD's commands by a make target in ``scripts/checks.mk``. The targets
join ``SIGNOFF_CHECKS``, so ``make signoff`` runs them once both levels have
been signed off.

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - passes when
     - reads by default
   * - ``check-clock``
     - ``clock_budget.tcl``
     - insertion at most 595 ps and skew at most 100 ps at SS with the 5%
       derates, over both levels
     - ``build/LEVEL/final.def`` and sign-off's ``parasitics/SS.spef`` of
       each level
   * - ``check-slvt``
     - ``slvt_share.tcl``
     - at most 28% of all cells are SLVT
     - ``build/LEVEL/final.def``
   * - ``check-utilization``
     - ``utilization.tcl``
     - the bank is within 3 points of 52%
     - ``build/emc_bank/final.def``
   * - ``flat-timing``
     - ``flat_timing.tcl``
     - no negative setup or hold slack in ``func`` and ``shift`` at SS and FF
     - sign-off's ``layout/final.v``, ``parasitics/SS.spef`` and
       ``parasitics/FF.spef`` of each level

Each script prints one line for each figure as it goes. Its last line is
``check: NAME PASS``, or ``check: NAME FAIL`` with the reason, and it exits
non-zero on a fail and whenever it can't run (a missing file, an unbuilt clock
tree, a value it can't read). A session that ends without a verdict fails and
shows the end of its log. One whose log holds an error, or a warning that a
constraint matches nothing, fails too. Logs and figures go to ``build/checks``
(``CHECK_DIR``), and the router runs with 2 threads (``CHECK_THREADS``).

Running the checks on other inputs
----------------------------------

You can point the checks at any stage with the variables below. A layout
can be a DEF or the router's own database.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``CHECK_DB_emc_bank``, ``CHECK_DB_emc_top``
     - ``build/LEVEL/final.def``
     - layout of each level
   * - ``CLOCK_PARASITICS_LEVEL``
     - ``build/signoff/LEVEL/parasitics/SS.spef``
     - a SPEF file, or ``placement`` to estimate the wires
   * - ``FLAT_NETLIST_LEVEL``, ``FLAT_SPEF_LEVEL_CORNER``
     - ``build/signoff/LEVEL/layout/final.v``,
       ``build/signoff/LEVEL/parasitics/SS.spef`` and ``FF.spef``
     - inputs of flat timing
   * - ``FLAT_SOURCE``
     - ``signoff``
     - ``estimate`` reads the netlist beside each layout and wires that
       ``make flat-estimate`` estimates from the placement
   * - ``FLAT_CLOCKS``
     - ``propagated``
     - ``ideal`` for development, which never passes
   * - ``CLOCK_INSERTION_LIMIT``, ``CLOCK_SKEW_LIMIT``, ``SLVT_LIMIT``,
       ``UTILIZATION_TARGET``, ``UTILIZATION_TOLERANCE``
     - 595, 100, 28, 52, 3
     - limits

For example, the clock check on the bank's clock tree and the placed top,
with wires estimated from the placement::

  make check-clock CHECK_DB_emc_bank=build/emc_bank/6_cts.odb CHECK_DB_emc_top=build/emc_top/5_place.odb \
    CLOCK_PARASITICS_emc_bank=placement CLOCK_PARASITICS_emc_top=placement

What each check counts
----------------------

Clock. The bank runs first and writes its figures for the top's run. Its sinks
are every register and SRAM clock pin on ``core_clk``. Clock gates are not
sinks. The bank is timed from its functional constraints without the
``set_driving_cell`` line, as its timing views are, because the top's tree
drives its clock pin and that delay is already in the top's arrival there. Its
arrivals are read at input slews of 0, 25, 50, 100, 150 and 250 ps at the
clock pin, because the slew that the top's tree delivers there moves them (by
9 ps at 40 ps). The top is timed from its own functional constraints, and its
sinks are its registers and the eight bank clock pins. Each sink's rising
arrival is read with derates of 0.95 early and 1.05 late on every cell and
net, and again at nominal delays. At each bank pin the bank's arrivals are
taken between the rows of its table at the pin's slew, the latest at the
slowest slew and the earliest at the fastest. A slew beyond 250 ps, the
constraints' limit, fails. The total insertion is the latest of the top's late
arrival at each bank pin plus the bank's latest late sink, and of the top's
own late sinks. The total skew is that less the earliest early arrival formed
the same way. Only the two totals are judged. The bank's share (pin to its
sinks) and the top's share (port to the bank pins) are printed at nominal
delays against 280 and 25 ps and against 270 and 15 ps, and the top's own
registers are printed beside the banks' registers. A level whose ``core_clk``
port net still reaches a sink has no tree, and the check fails there without
reading arrivals.

SLVT. Every standard cell instance counts, ties, clock tree and repair
buffers included, and is sorted by the kit's name suffix (``_R``, ``_L``,
``_SL``). Taps, fillers and decaps are physical cells and are left out (LEF
classes ``CORE WELLTAP`` and ``CORE SPACER``, the class of the kit's
``DECAP`` cells), as are antenna and end cap cells and every block, which
means the SRAMs and, at the top, the banks. The share is the bank's SLVT
count times the number of ``emc_bank`` instances at the top, which must be
8, plus the top's own, over the same sum of all cells.

Utilization. Standard cells, taps and macros over the bank's core area, with
fillers and decaps left out, against the floorplan check's 52% within 3
points. The floorplan check counts every instance, which comes to the same
before the rows are filled. On the bank of run 9 after placement both give
52.2%.

Flat timing. One session for each mode and corner, one after the other. A
session reads the corner's NLDM libraries of the three Vt and the SRAM views,
the top's netlist and the bank's netlist linked under ``u_bank_0`` to
``u_bank_7`` (the bank's timing views are not read), the top's SPEF, and the
bank's SPEF once for each bank with ``read_spef -path``. The constraints are
the top's of that mode, with the doubled derates of the bank's constraints
(0.90 and 1.10) on the SRAMs, which the top's constraints do not hold. Clocks
are propagated and the port budgets count from the mean clock arrival. The
SPEF files are read before the constraints and again after them, because a
port load set later is otherwise timed without the wires. A session fails on
a missing file, on a bank without cells, when more than 1% of the drivers
have no parasitics (the files do not fit the netlists), when the ``core_clk``
port net reaches registers directly, and on negative setup or hold slack. The
ten worst paths of each group go to ``build/checks/flat/MODE_CORNER.rpt``. A
session of 523,674 instances took 25 to 50 s and about 2.7 GB.

Results on the current layouts
------------------------------

The checks were first run at commit ``e57caa5``, and the clock check again at
``ca1e4e5``, on copies of the flow's databases in ``build/checks/inputs``: the
bank's clock tree stage ``build/emc_bank/6_cts.odb`` (run 9, 22,317 um²,
SHA-256 ``9d7830165ecd``), its placement ``5_place.odb``, and the top's
placement ``build/emc_top/5_place.odb`` (run 9, ``9701070865c2``), with the
netlists beside them and the bank's views. Wires are estimated from the
placement, with the bank's clock on M5 as the flow estimates it.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - clock
     - FAIL, the top has no tree
     - bank sinks 266.0 to 300.4 ps nominal with an ideal edge, share
       300.4 ps against 280 ps and spread 34.4 ps against 25 ps, 252.7 ps
       early to 315.4 ps late with derates (321.7 ps late at 25 ps of slew);
       the top's ``core_clk`` port drives 2,672 sinks directly
   * - SLVT
     - PASS
     - 6,152 of 523,586 cells, 1.17% (bank 769 of 56,026, the clock tree
       buffers; top 0 of 75,378)
   * - utilization
     - PASS
     - 53.7% of 41,545 um² (cells 9,302.7, taps 86.5, macros 12,928.1 um²);
       52.2% after placement
   * - flat timing
     - FAIL in all four sessions
     - setup -17,880 ps and hold -17,890 ps at ``func`` SS, from the top's
       unbuilt clock net

The same databases read as DEF gave the same clock and utilization figures.

With ideal clocks (``FLAT_CLOCKS=ideal``), flat timing shows the data paths
across the hierarchy on their own.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - ``func`` SS
     - -399.6 ps
     - -53,129 ps
     - -6.7 ps
     - -2,534 ps
   * - ``func`` FF
     - +47.7 ps
     - 0
     - -8.2 ps
     - -2,523 ps
   * - ``shift`` SS
     - +4,069.1 ps
     - 0
     - -6.7 ps
     - -2,165 ps
   * - ``shift`` FF
     - +4,585.5 ps
     - 0
     - -8.2 ps
     - -2,523 ps

The worst setup path is the top's own, from station 3 to the west response
merge, the figure of the top's placement in run 9. The worst paths that cross
into a bank run from the far relay into bank 7::

  max core_clk -248.0 g_relay[1].u_relay.gb_first$_DFF_P_ -> u_bank_7/u_queue.next_beat[1]$_DFFE_PP_
  max core_clk -223.2 g_relay[1].u_relay.gb_first$_DFF_P_ -> u_bank_7/u_tags.u_tags_low.u_macro

The worst hold paths run from the AXI and gradient input ports to their
first registers, as at the top's placement (-8.2 ps in run 9).

The top's clock tree is not built yet, so the sum over both levels was seen
on two trial trees only, made by a script outside the flow in
``build/checks/trial`` and ``build/checks/trial2``. Both took the placed top
of run 9 and built a tree of SLVT buffers as in the bank, with the skew
bounded at 15 ps. Neither tree is usable, and their figures only show what
the check does.

The first trial used the bank's timing view of the flow, which is written
from the bank's placement, before its tree. Its clock pin therefore shows
the whole unbuffered clock net, 2,326 fF, and the top's tree left slews of
about 2 ns at the bank pins. The check failed on that, as it should::

  check: clock FAIL slew 1987.3 ps at a bank clock pin, beyond the bank's table

The second trial used a view written the same way from the bank's clock
tree stage, whose clock pin shows 2.8 fF.

.. list-table::
   :header-rows: 1

   * - figure
     - second trial
     - budget
   * - bank pins, nominal
     - 558.5 to 596.1 ps, slews 9.8 to 21.3 ps
     - 270 ps, 15 ps of skew
   * - the top's own registers, nominal
     - 845.0 to 962.6 ps
     - matched to the banks' registers, 809.4 to 901.6 ps
   * - total insertion with derates
     - 1,010.7 ps
     - 595 ps
   * - total skew with derates
     - 241.8 ps
     - 100 ps

The check fails on both totals, and with limits of 1,100 and 250 ps it ends
on ``check: clock PASS``. Flat timing on this top found no register on the
port net and failed on slack alone, -532.5 ps of setup and -188.5 ps of hold
at ``func`` SS, the worst hold at a request input register.

The finding for the flow is that the top's tree needs the bank's views from
the bank with its tree, or it is built against a clock pin of 2.3 pF.

The routed bank
---------------

The flow's routing and final stages, which are not yet in the repository,
then wrote a routed bank: ``build/emc_bank/final.def``, ``final.v`` and the
extracted ``final.spef`` (SHA-256 ``62d1c8a79ad9``, ``c8a018f10f39`` and
``7d8e9c7c92fc``). The checks read copies of them at commit ``19badeb``, with
the top as above, and the clock check again at ``38a01fe``, which prints
the registers and SRAMs apart.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - utilization
     - PASS
     - 54.6% of 41,545 um² (cells 9,687.6, taps 86.5, macros 12,928.1 um²),
       with 509,922 fill and decap cells of 14,578.5 um² left out, as the
       flow's own report gives
   * - SLVT
     - PASS
     - bank 640 of 59,059 cells (1.08%), all levels with the placed top 5,120
       of 547,850 (0.93%)
   * - clock, bank's share
     - printed
     - 215.1 to 265.6 ps nominal from the extracted wires, insertion within
       280 ps, spread 50.5 ps against 25 ps; 204.3 ps early to 278.8 ps late
       with derates
   * - clock, with the second trial top
     - FAIL
     - total insertion 1,010.7 ps, skew 290.1 ps
   * - flat timing, ideal clocks
     - FAIL (ideal)
     - setup WNS -399.6 ps at ``func`` SS and +47.7 ps at FF, hold -6.7 and
       -8.2 ps, as above; the worst relay path into bank 7 ends at its tag
       macro at -210.9 ps

The latest sink of the routed bank is an SRAM clock pin
(``u_macros.g_macro[3].u_momentum.u_macro/clk``, 265.6 ps) and the earliest a
lane register (215.1 ps). The registers alone spread from 215.1 to 262.0 ps
and the SRAMs from 224.5 to 265.6 ps, so the registers set most of the spread
over the bank's skew share. At the clock tree stage the registers spread from
266.0 to 300.4 ps and the SRAMs from 281.2 to 296.4 ps. The extracted file
left 45 drivers of the bank without wires in the clock check and 442 in the
flat run, well under the 1% rule, so its names fit the netlists under
``read_spef -path``.

Seen to fail
------------

Every check failed on a bad input, each with the command's last line below.
The inputs are the copies above.

.. list-table::
   :header-rows: 1

   * - bad input
     - command
     - last line
   * - top without a clock tree
     - ``make check-clock CHECK_DB_emc_bank=.../6_cts.odb
       CHECK_DB_emc_top=.../5_place.odb`` with placement wires
     - ``check: clock FAIL clock tree of emc_top not built: the core_clk port
       drives 2672 sinks directly``
   * - no final layout
     - ``make check-clock``
     - ``check: clock FAIL no layout of emc_bank (build/emc_bank/final.def)``
   * - the top's SPEF given to the bank
     - ``make check-clock ... CLOCK_PARASITICS_emc_bank=build/checks/estimate/emc_top.spef``
     - ``check: clock FAIL 6898 drivers without parasitics: ... does not fit
       .../6_cts.odb``
   * - a top tree with 2 ns slews at the bank pins (first trial)
     - ``make check-clock ... CHECK_DB_emc_top=.../6_cts_trial.odb``
     - ``check: clock FAIL slew 1987.3 ps at a bank clock pin, beyond the
       bank's table``
   * - limit of 1%
     - ``make check-slvt ... SLVT_LIMIT=1``
     - ``check: slvt FAIL share 1.17% over 1%``
   * - no final layout
     - ``make check-slvt``
     - ``check: slvt FAIL no layout of emc_bank (build/emc_bank/final.def)``
   * - tolerance of 1 point
     - ``make check-utilization ... UTILIZATION_TOLERANCE=1``
     - ``check: utilization FAIL 53.7% is more than 1 points from 52%``
   * - no sign-off outputs
     - ``make flat-timing``
     - ``check: flat-timing FAIL (func ss) no such file
       build/signoff/emc_top/layout/final.v`` in each session, then
       ``check: flat-timing FAIL in func-ss func-ff shift-ss shift-ff``
   * - the bank's SPEF given to the top
     - ``make flat-timing-func-ss ... FLAT_SOURCE=estimate
       FLAT_SPEF_emc_top_ss=build/checks/estimate/emc_bank.spef``
     - ``check: flat-timing FAIL (func ss) 26217 drivers without parasitics,
       more than 1% of 523674 instances``
   * - top without a clock tree
     - ``make flat-timing ... FLAT_SOURCE=estimate``
     - ``check: flat-timing FAIL (func ss) setup -17880.3 ps, hold -17890.1 ps,
       clock tree of emc_top not built``

Open and unchecked
------------------

Only the bank's routed layout has been read, from the flow's own files. No
routed top and no sign-off run of a routed layout exist yet, so sign-off's
netlists and parasitics have not been read. The names of sign-off's parasitics
files (``SS.spef``, ``FF.spef``) follow its corner folders in the early runs,
not a file seen. If a sign-off run names them otherwise, set the
``FLAT_SPEF_*`` and ``CLOCK_PARASITICS_*`` variables. A file whose net names
do not fit the netlist fails on the 1% rule rather than passing.

The top's arrival at a bank pin rests on the pin's capacitance in the bank's
timing view, so the clock check at the top is only as good as that view. The
bank's arrivals between the rows of its slew table are interpolated, which
was within 0.1 ps of a direct reading at 20 ps.

The clock figures of the clock tree stage rest on wires estimated from the
placement, and those of the routed bank on its extracted wires. The
match of the top's own registers to the banks' arrival is printed and not
judged. Flat timing judges setup and hold only. Recovery, removal, slew and
the other checks of sign-off are not repeated, and ideal clocks never pass.
The pass line of flat timing has not been seen, because no session has yet
met both setup and hold.

SLVT share with the relay copies
--------------------------------

``check-slvt`` was run again on the routed bank of run 15 and the top of run
R13a after its clock tree (``6_cts.odb``), which is not its final layout::

  slvt: emc_top 97479 cells, RVT 76343, LVT 19615, SLVT 1521 (1.56%), 22576 taps, fillers and decaps left out, 8 blocks
  slvt: all levels 6609 SLVT of 565783 cells, 1.17%, limit 28%
  check: slvt PASS

SLVT share of the final layouts
-------------------------------

``check-slvt`` on the final layouts of bank run 15 and top run R18 (flow
``9841cab``)::

  slvt: emc_top 109919 cells, RVT 80844, LVT 27589, SLVT 1486 (1.35%), 3491362 taps, fillers and decaps left out, 8 blocks
  slvt: all levels 6574 SLVT of 578223 cells, 1.14%, limit 28%
  check: slvt PASS

Clock totals over both levels on the routed top
-----------------------------------------------

``check-clock`` on the final layouts of bank run 15 and top run R18 (flow
``9841cab``), with the parasitics of each level's whole sign-off run::

  clock: emc_top share: insertion 492.9 ps against 270 ps, skew 29.0 ps against 15 ps, nominal to the bank pins
  clock: emc_top band match: own registers 625.0 to 684.9 ps, bank registers 682.5 to 768.4 ps, nominal
  clock: total insertion 806.8 ps, limit 595 ps
  clock: total skew 213.1 ps (latest late 806.8, earliest early 593.8), limit 100 ps
  check: clock FAIL insertion 806.8 ps over 595 ps, skew 213.1 ps over 100 ps

The spine reaches the bank pins at 473.1 to 492.9 ps nominal, about 100 ps
later than the estimates of the clock stage, and the bank's sinks lie up to
289 ps behind their pin. The top's own registers are matched to the banks'
registers on those estimates, so on the extracted wires they stand 58 to
84 ps early. Both totals miss by far. Runs C1, X1 and X2
(``top_clock_tree.rst``) tried the next steps and were not taken.

Flat timing of the routed top
-----------------------------

``make flat-timing`` on the same layouts and parasitics, the eight banks
read by their instance paths (578,311 instances)::

  flat-timing: func ss setup WNS -66.5 ps, TNS -5057.9 ps
  flat-timing: func ss worst setup path rsp_ready to u_rsp_out.u_fifo.g_entry[2].g_gated.u_gate.u_icg/ENA, slack -66.5 ps
  flat-timing: func ff hold WNS -37.0 ps, TNS -13373.6 ps
  flat-timing: func ff worst hold path u_axi_port.u_w_queue.head_data_n[153]$_DFF_P_/QN to axi_wdata[153], slack -37.0 ps
  check: flat-timing PASS (shift ss)
  flat-timing: shift ff worst hold path u_axi_port.u_w_queue.head_data_n[153]$_DFF_P_/QN to axi_wdata[153], slack -37.0 ps
  check: flat-timing FAIL in func-ss func-ff shift-ff

Each session also reported 366 drivers without parasitics, under its 1%
rule. The flat view times the port budgets from the mean clock arrival over
all registers, the banks' included, which the routed clock puts about 60 ps
later than the mean over the top's own registers that the top's sign-off
uses. The output ports' hold (``axi_wdata``) and the input ports' setup
(``rsp_ready`` into the output FIFO's gates) lose that much. The other hold
misses at FF run from the west relay into bank 2 (-36.6 ps), where the top's
registers, clocked early against the banks on the extracted wires, launch
into the bank's registers. The bank's timing view, by which the top is
repaired, does not show these misses, so they stay open.

Top run R22
-----------

The same three checks on the final layouts of bank run 15 and top run R22
(flow ``bf638a9``), with the parasitics of the sign-off run of R22 at the top
and of bank run 15's whole run::

  slvt: emc_top 116260 cells, RVT 87617, LVT 27150, SLVT 1493 (1.28%), 3474081 taps, fillers and decaps left out, 8 blocks
  slvt: all levels 6581 SLVT of 584564 cells, 1.13%, limit 28%
  check: slvt PASS
  clock: emc_top band match: own registers 624.4 to 706.8 ps, bank registers 682.5 to 768.4 ps, nominal
  clock: total insertion 806.8 ps, limit 595 ps
  clock: total skew 213.7 ps (latest late 806.8, earliest early 593.1), limit 100 ps
  check: clock FAIL insertion 806.8 ps over 595 ps, skew 213.7 ps over 100 ps
  flat-timing: func ss worst setup path rsp_ready to u_rsp_out.u_fifo.g_entry[2].g_gated.u_gate.u_icg/ENA, slack -56.9 ps
  flat-timing: func ff hold WNS -38.0 ps, TNS -1165.8 ps
  flat-timing: func ff worst hold path u_axi_port.u_w_queue.head_data_n[153]$_DFF_P_/QN to axi_wdata[153], slack -38.0 ps
  check: flat-timing FAIL in func-ss func-ff shift-ff

The clock tree and spine are those of R18, so the totals stand. The top's
own registers now reach 706.8 ps, because the six clock gates that the
repair delayed (``top_eco.rst``) sit behind one more buffer. Flat hold
improved from -13,373.6 to -1,165.8 ps of TNS: the misses from the west relay
into bank 2 are gone, since the top was repaired on the parasitics that the
sign-off gives. What is left misses on port paths, which the flat view
counts from the mean clock arrival over every register, the banks'
included: the ``axi_wdata`` outputs at FF, and at SS the paths from
``rsp_ready`` into the response FIFO's gates and count (-56.9 ps, against
+1.3 ps on the top's own view) and from the request pins into the input
stage's pin registers.

Bank run B19 and top run R23
----------------------------

The checks on the final layouts of bank run B19 and top run R23 (commit
``26f78bd``), with the flow's own extraction of each level
(``CLOCK_PARASITICS_*`` and ``FLAT_SPEF_*`` set to ``build/LEVEL/final.spef``,
``FLAT_NETLIST_*`` to ``build/LEVEL/final.v``). On top run R22 this reading
gave 807.7 ps and 214.5 ps for the clock and -52.2 ps and -34.8 ps for flat
timing, against the sign-off parasitics' 806.8, 213.7, -56.9 and -38.0 ps::

  clock: emc_top own sinks nominal 511.5 to 612.8 ps, spread 101.3 ps
  clock: emc_top share: insertion 420.4 ps against 270 ps, skew 52.6 ps against 15 ps, nominal to the bank pins
  clock: emc_top band match: own registers 511.5 to 612.8 ps, bank registers 591.5 to 688.2 ps, nominal
  clock: total insertion 722.6 ps, limit 595 ps
  clock: total skew 236.7 ps (latest late 722.6, earliest early 485.9), limit 100 ps
  check: clock FAIL insertion 722.6 ps over 595 ps, skew 236.7 ps over 100 ps
  flat-timing: func ss worst setup path axi_rdata[51] to u_axi_port.r_data[51]$_DFF_P_/D, slack -75.4 ps
  flat-timing: func ff worst hold path u_axi_port.u_ar_queue.head_data_n[3]$_DFF_P_/QN to axi_araddr[11], slack -62.8 ps
  slvt: all levels 7264 SLVT of 598352 cells, 1.21%, limit 28%
  check: slvt PASS
  utilization: 55.1% of a core of 41505.1 um2, target 52% within 3 points
  check: utilization FAIL 55.1% is more than 3 points from 52%

On the sign-off's parasitics of both levels (the bank's whole run and the
top's run of the timing group, ``CLOCK_PARASITICS_*`` and ``FLAT_*`` set to
those files) the same checks read::

  clock: total insertion 729.4 ps, limit 595 ps
  clock: total skew 243.5 ps (latest late 729.4, earliest early 485.9), limit 100 ps
  flat-timing: func ss worst setup path axi_rdata[51] to u_axi_port.r_data[51]$_DFF_P_/D, slack -75.1 ps
  flat-timing: func ff worst hold path u_axi_port.u_ar_queue.head_data_n[3]$_DFF_P_/QN to axi_araddr[11], slack -64.9 ps

The bank's faster and tighter tree (B19) brings the insertion down by
about 80 ps against R22, but the top's registers, matched at the port on the tree
builder's own timing, now arrive about 80 ps before the banks' registers.
That mismatch is the skew, and it moves the mean clock arrival from which
the flat view counts the port budgets away from the top's own registers,
which gives the AXI port's misses.
