Runs
====

Every run below was made with the layout flow of this repository on netlists
that the project's synthesis target wrote from the RTL commit named in the
table, in a build folder of the flow's own. Slacks are with estimated wires, setup at the slow corner with the
constraints' derates and uncertainty, hold at the fast corner. Up to
placement the clocks are ideal, and hold says little there. Overflow is that of a trial global route where one was made,
and no run has been routed in detail, so no DRC count exists yet. Area counts
cells, taps and macros, the banks at the top as macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um²), utilization
     - record
   * - 1
     - bank
     - ``513492e``
     - placement
     - +34.0
     - 0
     - -4.2
     - not routed
     - not routed
     - 20,168, 52.0%
     - `bank_outline.rst`
   * - 1a
     - bank
     - ``513492e``
     - trial global route
     - -315
     -
     -
     - 34,215
     - not routed
     - 20,168, 52.0%
     - `bank_channels.rst`
   * - 1b
     - bank, keep-out 2.16 um
     - ``513492e``
     - trial global route
     - -373 (placed +43.5)
     -
     -
     - 28,879
     - not routed
     - 20,226, 52.1%
     - `bank_channels.rst`
   * - 1c
     - bank, 12 um channels
     - ``513492e``
     - trial global route
     - -401 (placed +42.6)
     -
     -
     - 20,805
     - not routed
     - 20,161, 51.9%
     - `bank_channels.rst`
   * - 2
     - top
     - ``513492e``
     - placement; floorplan check failed
     - -3,147.2
     - -791,640
     - -8.4
     - not routed
     - not routed
     - 344,061, 92.9%
     - `top_placement.rst`
   * - 3
     - top
     - ``513492e``
     - placement
     - -3,224.6 (core_clk -930.8)
     - -842,272
     - -8.6
     - not routed
     - not routed
     - 344,178, 93.0%
     - `top_placement.rst`
   * - 4
     - bank
     - ``eb4d8ad``
     - placement; floorplan check failed
     - +19.3
     - 0
     - -6.1
     - not routed
     - not routed
     - 21,578, 55.6%
     - `bank_outline.rst`
   * - 4
     - top
     - ``eb4d8ad``
     - placement
     - -3,327.4 (core_clk -271.4)
     - -648,363
     - -6.6
     - not routed
     - not routed
     - 332,218, 89.8%
     - `top_placement.rst`
   * - 5
     - bank
     - ``eb4d8ad``
     - placement
     - +45.9
     - 0
     - -6.2
     - not routed
     - not routed
     - 21,579, 52.0%
     - `bank_outline.rst`
   * - 5
     - top
     - ``eb4d8ad``
     - placement
     - -3,386.6 (core_clk -160.6)
     - -660,397
     - -6.6
     - not routed
     - not routed
     - 354,206, 90.0%
     - `top_placement.rst`
   * - 5a
     - top, first placement timing-driven
     - ``eb4d8ad``
     - placement
     - -3,339.3 (core_clk -580.4)
     - -660,237
     - -6.6
     - not routed
     - not routed
     - 354,194, 90.0%
     - `top_placement.rst`
   * - 5b
     - top, no rows between banks
     - ``eb4d8ad``
     - placement
     - -3,279.1 (core_clk -693.5)
     - -752,469
     - -7.8
     - not routed
     - not routed
     - 354,078, 90.0%
     - `top_placement.rst`

   * - 5c
     - top, output FIFO held in the north-east corner
     - ``eb4d8ad``
     - placement
     - -5,127.3 (core_clk -642.1)
     - -838,817
     - -9.1
     - not routed
     - not routed
     - 354,131, 90.0%
     - `top_placement.rst`
   * - 6
     - bank, LVT tree
     - ``eb4d8ad``
     - clock tree; insertion over budget
     - +24.6
     - 0
     - +5.3
     - not routed
     - not routed
     - 22,390, 54.0%
     - `bank_clock_tree.rst`
   * - 6b
     - bank, SLVT tree
     - ``eb4d8ad``
     - clock tree; insertion 10 ps over budget
     - +18.1
     - 0
     - +5.0
     - not routed
     - not routed
     - 22,143, 53.4%
     - `bank_clock_tree.rst`
   * - 6a
     - bank, RVT tree
     - ``eb4d8ad``
     - clock tree; insertion over budget
     - +15.1
     - 0
     - +5.0
     - not routed
     - not routed
     - 22,501, 54.2%
     - `bank_clock_tree.rst`

The top's WNS is set by the scan enable's paths into the ring clock's flops,
which the constraints bound by one core period (see `top_placement.rst`);
the figure in brackets is the worst path between ``core_clk`` registers.

The early sign-off run on the bank's DEF after global placement of run 5
passed its lock, placement (taps), exceptions, constrained and sdc checks.
The checks of the flow and the floorplan check were each seen to fail on a
broken input (`flow_checks.rst`).
