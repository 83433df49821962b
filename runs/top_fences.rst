Top on the wider bank, and placement fences
===========================================

These runs took the top through its clock tree and route stages on the wider
bank of ``outline_bank.rst`` (196.99 x 215.19 um, bands of 34.56 and
30.24 um, die 1,680.9 x 280.0 um). They were made to learn which paths stop
the top once its bands are tall enough, and whether fences that hold the
stations, the near relay and the response output in place mend them. They do
not. The fences were taken out of the flow again, and the record keeps the
figures.

How the runs were made
----------------------

The top is the synthesis target's netlist of RTL ``98860c6`` (39,901 cells,
``synth.v`` with SHA-256 ``6b3bf8f5``), placed with seed 3 at 4 threads.
The bank views were written from the wider bank after its clock tree
(``6_cts``), on wires estimated from placement, because its routed layout was
not yet there: the LEF with every used layer blocked, and timing views for
SS, TT and FF from an SDC without the driving cells. Every path across a bank
boundary is therefore an estimate. Run F0 is the flow of the wider outline
unchanged. Runs F1 to F4 add fences to the top's placement stage, as
described below.

Paths that stop the route stage
-------------------------------

Run F0 placed at +11.7 ps and ended its clock tree at -75.7 ps. Its route
stage stopped after repair, on the overflow limit::

  route: 7_global overflow 3067
  timing: 7_global WNS -404.3 ps, TNS -462391.0 ps, hold -105.0 ps, area 354891 um2 with macros, utilization 76.1%
  route: 7_repaired overflow 3152
  timing: 7_repaired WNS -210.3 ps, TNS -112528.9 ps, hold -39.7 ps, area 357319 um2 with macros, utilization 76.6%
  stage: FAIL global route overflow 3152 is over 3000

After repair four groups of paths are left short by more than 40 ps. Each
is a 256-bit bus, or its valid, from one register that feeds four or five
banks.

.. list-table::
   :header-rows: 1

   * - paths after repair
     - worst slack (ps)
     - register to pin, along x
   * - near relay ``data_n`` to ``u_bank_0`` (beats, β and η)
     - -210.3
     - 630 to 700 um
   * - AXI merge 1 ``r_data_n`` to ``u_bank_7``
     - -200.0
     - about 490 um
   * - near relay ``gb_valid`` to ``u_bank_0``
     - -183.7
     - about 670 um
   * - AXI merge 0 ``r_data_n`` to ``u_bank_0``
     - -180.0
     - about 400 um

The path to bank 7 shows how such a wire is built. Repair strung 16 buffers,
mostly ``BUFx3``, each driving 14 to 22 fF, so the wire between them is about
three times the distance along x::

  691.3   clock network delay (propagated)
  754.2 ^ g_axi_merge[1].u_axi_merge.r_data_n[28]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  804.7 ^ rebuffer15668/Y (BUFx3_ASAP7_75t_L)
  ...
  1668.7 ^ rebuffer66482/Y (BUFx3_ASAP7_75t_L)
  1674.7 ^ u_bank_7/r_data[28] (emc_bank)
  -200.0   slack (VIOLATED)

The placement puts the near relay at the input stage (median x = 803 um)
and the stations of banks 0 to 3 together at x = 516 to 645 um, so station 0
stands 450 um east of its bank.

Fences
------

Each fence is a placement region with a group of instances, which the placer
keeps its group in and every other cell out of.

.. list-table::
   :header-rows: 1

   * - run
     - fences
     - result
   * - F1
     - each station over the whole north band above its bank, the near
       relay in 120 um midway between banks 0 and 4, the response output in
       the last 120 um of the north edge
     - the input stage, the registers and the response merges were pushed
       into the channels between the banks (y = 111 to 224 um); stopped at
       ``4_global``
   * - F2
     - stations in a strip of 10.8 um at the foot of the band, relay and
       output above the strips
     - the near relay stood at its fence's east edge (x = 577 to 586 um),
       still 490 um from bank 0
   * - F3
     - as F2 with a relay fence of 40 um, all fences dropped after
       ``4_global``
     - the incremental placement of ``5_place`` moved station 0 back to
       x = 329 um and the relay to 620 um; placed WNS +57.4 ps
   * - F4
     - as F3, fences kept through the incremental placement and dropped
       before repair
     - placed +69.8 ps, clock tree -105.6 ps, global route overflow 74,521
       and -593.6 ps; stopped

With the fences kept through repair, ``5_place`` ended at -1,036.3 ps.
Repair puts each new buffer in its driver's fence, so ``rebuffer16896``,
which drives bank 4's ``gb_data[29]`` at x = 1,000 um, stood in the relay's
fence at x = 546 um with a slew of 1.84 ns. Hence F4 drops them before
repair. F4's overflow lies along the relay fence's east edge at
x = 546 um, where 34 to 45 wires ask for 21 to 30 tracks on M2, M4 and M6,
because the relay's 256-bit buses all enter a strip 40 um wide.

On the present outline
----------------------

For comparison, top run 14 took the flow of commit ``388faac`` through its
clock tree on the present outline (bands of 10.8 um, die 1,549.6 x 257.0 um)
with the views of bank run 14. It placed at +20.0 ps and ended its clock
tree at -97.3 ps and hold -69.9 ps. The tree reaches the bank pins at 328 to
376 ps and the top's registers at 645 to 668 ps. Its route was not run,
because these bands overflow by 671,887 (run E0 of ``top_demand.rst``).

What the runs say
-----------------

The near relay feeds the data pins of banks 0 to 4 and the far relay, and the
far relay feeds banks 5 to 7. Bank 0's data pins are near x = 170 um and
bank 7's near x = 1,630 um, and the path to bank 7 takes two hops, so however
the relays are placed one hop is at least (1,630 - 170) / 3 = 487 um long. The AXI merges have the same form for the
read data, from the port at the south centre. On this die the plan's bound of
about 400 um for one register stretch is therefore broken by the register
structure itself, and no placement of the present netlist closes these paths
with the buffering that repair builds. The next step is a change of the
top's register stages for the request data and the read data, each with its
own latency check, which belongs to RTL and plan and is not made here.

What was not checked
--------------------

The bank views are those of a bank before routing, so the slacks across the
boundary are estimates. Only seed 3 was run. No fence run reached the
detailed router, and no run was made with fences for the AXI merges.
