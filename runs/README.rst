Runs
====

Every run below was made with the layout flow of this repository on netlists
that the project's synthesis target wrote from the RTL commit named in the
table, in a build folder of the flow's own. Slacks are with estimated wires, setup at the slow corner with the
constraints' derates and uncertainty, hold at the fast corner. Up to
placement the clocks are ideal, and hold says little there. Overflow is that of a trial global route where one was made,
with every track counted up to run 7a and with the kit's 25% of each layer
kept back from run 7b on. Runs 7g to 9g were routed in detail as trials, from
the bank's clock tree stage, with no repair after routing; their DRC count is
the router's own, and their overflow that of the global route under them,
clock tree included. From the bank's runs 11 to 15, which the flow routes,
slacks of the final stage are on extracted wires, the DRC count is the
router's, and the sign-off figures in brackets are the sign-off command's on
the same layout; its DRC deck ran on 92 of the bank's 456 windows and found
nothing there outside the rules that stock blocks also break
(``bank_signoff.rst``). The top's run numbers are
its own. Area counts cells, taps and macros, the banks at the top as
macros.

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
   * - 7a
     - bank, 11 um pair channels with rows
     - ``735e898``
     - trial global route
     - -324 (placed +56.6)
     -
     -
     - 22,229
     - not routed
     - 21,607, 52.0%
     - `bank_routing.rst`
   * - 7b
     - bank, pair channels cleared of cells
     - ``735e898``
     - trial global route
     - -238 (placed +63.9)
     -
     -
     - 17,742
     - not routed
     - 21,756, 52.4%
     - `bank_routing.rst`
   * - 7c
     - bank, placement density 0.45
     - ``735e898``
     - trial global route
     - -280 (placed +36.7)
     -
     -
     - 11,505
     - not routed
     - 21,736, 52.4%
     - `bank_routing.rst`
   * - 7d
     - bank, macro row 10 um north of the middle
     - ``735e898``
     - trial global route
     - -372 (placed -0.8)
     -
     -
     - 1,815
     - not routed
     - 21,653, 52.2%
     - `bank_routing.rst`
   * - 7e
     - bank, repaired again after legalization
     - ``735e898``
     - trial global route
     - -196 (placed +30.6)
     -
     -
     - 1,879
     - not routed
     - 21,643, 52.1%
     - `bank_routing.rst`
   * - 7f
     - bank, as 7e with 12 um pair channels
     - ``735e898``
     - trial global route
     - -187 (placed +13.6)
     -
     -
     - 2,270
     - not routed
     - 21,636, 52.1%
     - `bank_routing.rst`
   * - 7
     - bank
     - ``2a3a20b``
     - trial global route
     - -229.3 (placed +8.2)
     - 0 (placed)
     - -0.1
     - 2,482
     - not routed
     - 21,679, 52.2%
     - `bank_routing.rst`
   * - 7
     - bank
     - ``2a3a20b``
     - clock tree; insertion 24 ps over budget
     - +0.3
     - 0
     - +7.3
     - not routed
     - not routed
     - 22,317, 53.8%
     - `bank_clock_tree.rst`
   * - 7
     - top
     - ``2a3a20b``
     - placement
     - -262.0 (core_clk -262.0)
     - -19,135.6
     - -8.2
     - not routed
     - not routed
     - 353,195, 89.7%
     - `top_placement.rst`
   * - 7g
     - bank of run 7 with its clock tree
     - ``2a3a20b``
     - detailed route
     - -286.9 after global route
     -
     -
     - 2,393
     - 12
     - 22,317, 53.8%
     - `bank_routing.rst`
   * - 8
     - bank, pairs one site apart
     - ``2a3a20b``
     - trial global route
     - -209.4 (placed +53.6)
     - 0 (placed)
     - -0.0
     - 1,473
     - not routed
     - 21,690, 52.3%
     - `bank_routing.rst`
   * - 8
     - bank
     - ``2a3a20b``
     - clock tree; insertion 7 ps over budget
     - +5.2
     - 0
     - +7.6
     - not routed
     - not routed
     - 22,262, 53.6%
     - `bank_clock_tree.rst`
   * - 8g
     - bank of run 8 with its clock tree
     - ``2a3a20b``
     - detailed route
     - -242.7 after global route
     -
     -
     - 1,326
     - 3
     - 22,262, 53.6%
     - `bank_routing.rst`
   * - 8
     - top
     - ``2a3a20b``
     - placement
     - -272.5 (core_clk -272.5)
     - -17,946.8
     - -8.5
     - not routed
     - not routed
     - 353,177, 89.7%
     - `top_placement.rst`
   * - 9
     - bank, pairs two sites apart
     - ``2a3a20b``
     - trial global route
     - -189.4 (placed +44.5)
     - 0 (placed)
     - -0.1
     - 2,422
     - not routed
     - 21,671, 52.2%
     - `bank_routing.rst`
   * - 9
     - bank
     - ``2a3a20b``
     - clock tree; insertion 31 ps over budget
     - +5.0
     - 0
     - +7.3
     - not routed
     - not routed
     - 22,317, 53.7%
     - `bank_clock_tree.rst`
   * - 9g
     - bank of run 9 with its clock tree
     - ``2a3a20b``
     - detailed route
     - -260.4 after global route
     -
     -
     - 2,232
     - 0
     - 22,317, 53.7%
     - `bank_routing.rst`
   * - 9
     - top
     - ``2a3a20b``
     - placement
     - -399.6 (core_clk -399.6)
     - -20,531.4
     - -8.2
     - not routed
     - not routed
     - 353,369, 89.6%
     - `top_placement.rst`
   * - 10
     - top
     - ``98860c6``
     - placement
     - -261.4 (core_clk -261.4)
     - -27,700
     - not read
     - not routed
     - not routed
     - not read
     - `top_retiming.rst`
   * - 11
     - top, timing-driven placement, seed 3
     - ``98860c6``
     - placement
     - -5.4 (core_clk)
     - -26.5
     - -9.2
     - not routed
     - not routed
     - 353,557, 89.6%
     - `top_retiming.rst`
   * - 11g
     - top of run 11
     - ``98860c6``
     - trial global route
     - -675.3
     - -1,015,765
     -
     - 738,674
     - not routed
     - 353,557, 89.6%
     - `top_routing.rst`
   * - 12
     - top, on the routed bank's views
     - ``98860c6``
     - placement
     - +13.3
     - 0
     - -9.5
     - not routed
     - not routed
     - 353,549, 89.6%
     - `top_clock_tree.rst`
   * - 12
     - top
     - ``98860c6``
     - clock tree
     - -164.3
     - -47,439
     - -35.0
     - not routed
     - not routed
     - 355,874, 90.2%
     - `top_clock_tree.rst`
   * - 12
     - top
     - ``98860c6``
     - global route; stopped on overflow
     - -761.7
     - -1,455,795
     - -141.2
     - 655,315
     - not routed
     - 355,874, 90.2%
     - `top_routing.rst`
   * - 13
     - top, on the views of bank run 13, repair margin 10 ps
     - ``98860c6``
     - placement
     - -14.7 (-62.1 without the margin)
     - -14.7
     - -8.5
     - not routed
     - not routed
     - 353,493, 89.6%
     - `top_retiming.rst`
   * - 11
     - bank
     - ``657f8d5``
     - clock tree, insertion within its share
     - +6.8
     - 0
     - +6.8
     - not routed
     - not routed
     - 22,365, 53.8%
     - `bank_route.rst`
   * - 11
     - bank
     - ``657f8d5``
     - final, extracted
     - +42.3 (sign-off +49.7)
     - 0
     - +6.2 (sign-off +5.9)
     - 2,414
     - 0
     - 22,702, 54.6%
     - `bank_route.rst`
   * - 12
     - bank, repair on the routed layout
     - ``657f8d5``
     - final; port nets merged
     - +27.4
     - 0
     - +3.0
     - 2,414
     - 0
     - 22,713, 54.7%
     - `bank_route.rst`
   * - 13
     - bank, ports on their own nets
     - ``657f8d5``
     - final, extracted, sign-off
     - +12.7 (sign-off +26.3)
     - 0
     - +3.3 (sign-off +3.4)
     - 2,414
     - 0
     - 22,713, 54.7%
     - `bank_route.rst`, `bank_signoff.rst`
   * - 14
     - bank, detoured nets buffered in ``7_eco``
     - ``657f8d5``
     - final, extracted, sign-off
     - +14.0 (sign-off +29.2)
     - 0
     - +3.3 (sign-off +3.3)
     - 2,414
     - 0
     - 22,716, 54.7%
     - `bank_slew.rst`, `bank_signoff.rst`
   * - 15
     - bank 196.99 x 215.19 um, macro row from the west edge, detoured nets of any fanout buffered in ``7_eco``
     - ``657f8d5``
     - final, extracted, sign-off
     - +24.7 (sign-off +48.1)
     - 0
     - +4.3 (sign-off +0.6)
     - 2,237
     - 0
     - 22,714, 54.7%
     - `outline_bank.rst`, `bank_signoff.rst`
   * - E0 to E7
     - top, bands of 10.8 to 36.72 um, and cut-down netlists for measurement
     - ``98860c6``
     - trial global route; clock tree and route stage for the runs nearest the limit
     - -14.7 to +95.8 placed; -60.4 to -393.1 on global routes
     -
     -
     - 671,887 (10.8 um) to 541 (36.72 um); 1,482 to 2,301 after repair at 34.56 um
     - not routed
     - 347,735 to 357,623
     - `top_demand.rst`, `top_routing.rst`
   * - O1
     - bank 196.99 x 215.19 um, top bands of 34.56 and 30.24 um, 6.00:1
     - ``657f8d5``, ``98860c6``
     - bank route stage (failed); top trial global route
     - bank +41.2 placed, -130.2 after repair; top -37.5 to +20.7 placed
     -
     - bank -91.4
     - bank 23,728 after repair; top 1,091 to 1,976
     - not routed
     - bank 23,049, 55.5%
     - `outline.rst`
   * - 14
     - top, on the views of bank run 14
     - ``98860c6``
     - clock tree
     - +20.0 placed, -97.3 after the tree
     - -10,076.7
     - -69.9
     - not routed
     - not routed
     - 355,778, 90.2%
     - `top_fences.rst`
   * - 14a
     - top as run 14, spine repeaters up to 150 um apart
     - ``98860c6``
     - clock tree
     - +20.0 placed, -87.8 after the tree
     - -12,003.5
     - -69.7
     - not routed
     - not routed
     - 355,804, 90.2%
     - `top_clock_tree.rst`
   * - F0
     - top on the wider bank, views before its route, seed 3
     - ``98860c6``
     - route stage, stopped on overflow after repair
     - +11.7 placed, -75.7 after the tree, -210.3 after repair
     - -112,528.9
     - -39.7
     - 3,067, 3,152 after repair
     - not routed
     - 357,319, 76.6%
     - `top_fences.rst`
   * - F1 to F4
     - as F0, with placement fences for the stations, the near relay and the response output
     - ``98860c6``
     - placement to global route (F4)
     - -1,036.3 to +69.8 placed; -593.6 on the global route (F4)
     -
     -
     - 74,521 (F4)
     - not routed
     - 353,476 to 355,073
     - `top_fences.rst`
   * - R1
     - top with three relays, views of bank run 15, seed 3
     - ``171d3cc``
     - route stage, stopped on overflow after repair
     - +25.4 placed, +12.1 after the tree, -106.3 after repair
     - -3,310.1
     - -45.3
     - 5,446, 5,482 after repair
     - not routed
     - 358,401, 76.8%
     - `top_relays.rst`
   * - R2 to R6b
     - as R1, with registers fixed in blocks before placement
     - ``171d3cc``
     - placement to route stage
     - -0.9 to +71.0 placed; -397.2 to -696.4 on global routes
     -
     -
     - 22,079 to 203,851
     - not routed
     -
     - `top_relays.rst`
   * - R7b
     - as R1, routability mode, density 0.45
     - ``171d3cc``
     - route stage, stopped on overflow after repair
     - +55.0 placed, +9.7 after the tree, -56.7 after repair
     - -1,061.2
     - -5.2
     - 3,599, 4,004 after repair
     - not routed
     - 358,321, 76.8%
     - `top_relays.rst`
   * - R7a, R7c to R12c
     - as R7b with other seeds, densities or fixed relays, and the clock matched at the port from R11
     - ``171d3cc``
     - route stage, stopped after repair
     - -45.3 to -291.8 after repair
     - -1,018.9 to -85,675.2
     - -5.2 to -47.7
     - 1,133 to 8,880 after repair
     - not routed
     -
     - `top_relays.rst`
   * - R13a
     - as R7b with a relay copy for each bank and the clock matched at the port; flow ``4df3b60``
     - ``89ae533``
     - route stage, stopped on overflow and slack after repair
     - +76.8 placed, +5.6 after the tree, -41.2 after repair
     - -215.5
     - -12.1
     - 4,035 after repair
     - not routed
     - 359,894, 77.2%
     - `top_relays.rst`
   * - R13b to R17c
     - as R13a with other seeds, densities, routability settings or cell padding, or the output FIFO fixed by its pins
     - ``89ae533``
     - route stage, stopped after repair
     - -37.8 to -103.4 after repair
     -
     -
     - 3,394 to 6,436 after repair
     - not routed
     -
     - `top_relays.rst`
   * - D1
     - top, R13a routed on past the stage's limits, with repair on the routed layout (flow ``43c1af7``)
     - ``89ae533``
     - final layout and GDS
     - -41.2 after repair on global routes, -30.1 extracted, +3.4 after repair on the routed layout
     - 0
     - +2.1
     - 4,035 after repair
     - 0
     - 360,316, 77.3%
     - `top_route.rst`
   * - R18, S1
     - top, chains stitched again by clock leaf after the tree, flow ``9841cab``, in the build folder of this repository (R18) and in one of its own (S1)
     - ``89ae533``
     - final layout and GDS; whole sign-off run
     - -89.5 after repair on global routes, -40.7 extracted, +6.5 after repair on the routed layout
     - 0
     - +0.6
     - 5,421 after repair
     - 0
     - 358,609, 76.9%
     - `top_route.rst`, `top_signoff.rst`
   * - R19
     - top, R18's routes repaired again with the cut layers' resistance set for the router's extraction and the bare ports buffered, flow ``55fc7d7``
     - ``89ae533``
     - final layout and GDS
     - -40.7 extracted, +4.4 after repair, both on the router's extraction
     - 0
     - +4.7
     - 5,421 after repair
     - 0
     - 358,642, 76.9%
     - `top_eco.rst`
   * - R20
     - top, R19 repaired on OpenROAD's extraction with the response FIFO's gates delayed (not committed)
     - ``89ae533``
     - final layout; its GDS step failed
     - -81.4 extracted, -0.9 after repair
     - -0.9
     - -7.6
     - 5,421 after repair
     - 0
     - 359,065, 77.0%
     - `top_eco.rst`
   * - R21
     - top, R20 with the middle relay's gates of ports 2 and 3 delayed, four rounds and 4 ps of hold in hand (not committed)
     - ``89ae533``
     - final layout and GDS
     - +1.4 after repair, -6.2 in the final stage
     - -16.0
     - +4.7
     - 5,421 after repair
     - 0
     - 359,046, 77.0%
     - `top_eco.rst`
   * - R22
     - top, R21 with the constraints read again on the extracted wires, flow ``bf638a9``
     - ``89ae533``
     - final layout and GDS; sign-off run of every check but DRC and mutants
     - -81.4 extracted, +1.3 after repair, on OpenROAD's extraction
     - 0
     - +4.0
     - 5,421 after repair
     - 0
     - 359,115, 77.0%
     - `top_eco.rst`, `top_signoff.rst`
   * - C1
     - top, R18 with its registers hung on the spine by bank column
     - ``89ae533``
     - clock tree, stopped
     - -38.8 after the tree
     - -231.2
     - +6.5
     - not routed
     - not routed
     - 356,865, 76.5%
     - `top_clock_tree.rst`
   * - B16
     - bank, leaves brought into a window on the extracted wires by a buffer of four
     - ``89ae533``
     - final layout and GDS
     - +0.6
     - 0
     - +8.6
     - 2,237 after repair
     - 0
     - 22,995, 55.4%
     - `clock_both_levels.rst`
   * - B17
     - bank, B16 with the leaf's own buffer
     - ``89ae533``
     - routed repair, stopped: one short after three detailed routes
     - +27.0 after the first round
     - 0
     - +8.3
     - 2,237 after repair
     - 1
     - 22,862, 55.1%
     - `clock_both_levels.rst`
   * - B18
     - bank, B17 with leaf drivers resized, three rounds
     - ``89ae533``
     - routed repair, stopped: five violations after five detailed routes
     - +26.2 after the first round
     - 0
     - +9.0
     - 2,237 after repair
     - 5
     - 22,858, 55.1%
     - `clock_both_levels.rst`
   * - B19
     - bank, B18 with the window in the first round only
     - ``89ae533``
     - final layout and GDS; whole sign-off run, SIGNOFF PASS
     - +2.6 (sign-off +29.7)
     - 0
     - +9.0 (sign-off +8.2)
     - 2,237 after repair
     - 0
     - 22,863, 55.1%
     - `clock_both_levels.rst`
   * - K7
     - top, one tree over both levels: spine of buffers, column roots in both bands
     - ``89ae533``
     - final layout and GDS
     - +2.0
     - 0
     - +10.4
     - 4,381 after repair
     - 0
     - 357,289, 76.6%
     - `clock_both_levels.rst`
   * - K9
     - top, K7 with a spine of inverters and matching on the routed layout
     - ``89ae533``
     - final layout and GDS
     - -0.6
     - -0.6
     - +3.9
     - 5,755 after repair
     - 0
     - 357,602, 76.7%
     - `clock_both_levels.rst`
   * - K12
     - top, K9 with even samples and legalized passes
     - ``89ae533``
     - route stage, stopped at 6,001 of overflow
     - -19.9 after repair
     - -34.4
     - +8.5
     - 6,001 after repair
     - not routed
     - 357,867, 76.7%
     - `clock_both_levels.rst`
   * - K13
     - top, K12 with the clock's trunks on M4 to M7
     - ``89ae533``
     - route stage, stopped at -162.0 ps
     - -162.0 after repair
     - -81,176.7
     - -18.8
     - 5,592 after repair
     - not routed
     - 357,917, 76.7%
     - `clock_both_levels.rst`
   * - K14
     - top, K12 with an overflow limit of 6,500, on bank B19
     - ``89ae533``
     - final layout and GDS
     - -8.1
     - -15.8
     - +2.5
     - 4,886 after repair
     - 0
     - 357,920, 76.7%
     - `clock_both_levels.rst`
   * - R23
     - top, the flow of R22 on the views of bank B19, commit ``26f78bd``
     - ``89ae533``
     - final layout and GDS; sign-off of the timing and physical groups
     - -33.9 extracted, +1.5 after repair, on OpenROAD's extraction
     - 0
     - +4.1
     - 3,457 after repair
     - 0
     - 358,963, 77.0%
     - `clock_both_levels.rst`, `top_signoff.rst`
   * - B19 again
     - bank, B19's flow built again from an empty build folder, commit
       ``0fc1985``
     - ``bef4637``
     - final layout and GDS; whole sign-off run with ``--record``, SIGNOFF
       PASS
     - +2.6 (sign-off +29.7)
     - 0
     - +9.0 (sign-off +8.2)
     - 2,237 after repair
     - 0
     - 22,863, 55.1%
     - `top_signoff.rst`
   * - R24
     - top, R23's flow with a setup goal of 4 ps in the routed repair, on
       bank B19 built again, commit ``0fc1985``
     - ``bef4637``
     - final layout and GDS; sign-off without DRC
     - -24.2 after repair on the global route, -18.2 extracted, +2.9 after
       repair, on OpenROAD's extraction
     - 0
     - +5.1
     - 5,511 after repair
     - 0
     - 358,245, 76.8%
     - `top_signoff.rst`, `top_b0.rst`
   * - E1
     - top, R24 with B0's budgets on the response and AXI ports in the
       layout flow's constraints
     - ``bef4637``
     - final layout and GDS, not taken
     - -82.0 after repair on the global route, -62.0 after repair, against
       B0's budgets; ``req_ready`` -48.1 against A0's
     - -5,140.4
     - +4.9
     - 5,442 after repair
     - 0
     - 359,281, 77.0%
     - `top_b0.rst`
   * - R25
     - top, R24 with more input delay on the ready inputs in the layout
       flow's constraints
     - ``bef4637``
     - route stage, stopped at -136.4 ps
     - -136.4 after repair on the global route
     - -31,770.5
     - -4.1
     - 5,609 after repair
     - not routed
     - 358,198, 76.8%
     - `top_b0.rst`
   * - R26
     - top, R25 with the response pins in the last 40 um of the north edge
     - ``bef4637``
     - final layout and GDS, not taken
     - -70.3 against the larger input delays
     - -5,638.9
     - +4.9
     - 4,538 after repair
     - 0
     - 358,878, 76.9%
     - `top_b0.rst`
   * - R27
     - top, R24 with every clock gate kept off the DC sizes, routed repair
       inside the slew margin
     - ``bef4637``
     - final layout and GDS; B0 on it
     - +5.1
     - 0
     - +0.6
     - 5,193 after repair
     - 0
     - 359,880, 77.2%
     - `top_b0.rst`
   * - R28
     - top, R27 with wires split inside the slew margin and a hold goal of
       2 ps
     - ``bef4637``
     - final layout and GDS; B0 on it; sign-off stopped for R29
     - +5.1
     - 0
     - +4.2
     - 5,193 after repair
     - 0
     - 359,879, 77.2%
     - `top_b0.rst`
   * - R29
     - top, R28 with only the gates behind the ready inputs off the DC
       sizes, commit ``8dabc3f``
     - ``bef4637``
     - final layout and GDS; sign-off in groups, DRC stopped after 485 of
       947 windows, IR killed for memory; B0 on it
     - -38.2 after repair on the global route, +9.9 extracted, +8.9 after
       repair, on OpenROAD's extraction
     - 0
     - +4.3
     - 4,544 after repair
     - 0
     - 358,013, 76.8%
     - `top_signoff.rst`, `top_b0.rst`
   * - R30
     - top, R29 with the router's clock range at M6 to M7, commit
       ``ed72828`` in part
     - ``bef4637``
     - final layout and GDS
     - -23.3 after repair on the global route, +14.4 extracted, +13.1 after
       repair
     - 0
     - +3.7
     - 4,239 after repair
     - 0
     - 358,162, 76.8%
     - `top_spine.rst`
   * - R31
     - top, R30 with double spacing on the spine, commit ``ed72828``
     - ``bef4637``
     - final layout and GDS; B0 on it
     - -48.2 after repair on the global route, -15.9 extracted, +7.2 after
       repair
     - 0
     - +7.0
     - 5,308 after repair
     - 0
     - 357,218, 76.6%
     - `top_spine.rst`
   * - R32
     - top, R31 with the top's registers aimed 20 ps after the banks',
       commit ``90a1a53``
     - ``bef4637``
     - final layout and GDS; sign-off in groups; B0 on it
     - -34.0 after repair on the global route, +17.6 extracted, +19.8 after
       repair
     - 0
     - +10.2
     - 4,874 after repair
     - 0
     - 357,340, 76.6%
     - `top_spine.rst`

Up to run 5 the top's WNS was set by the scan enable's paths into the ring
clock's flops, which the constraints then bound by one core period (see
`top_placement.rst`); the figure in brackets is the worst path of
``core_clk``. From run 7 the constraints time those paths on ``ring_clk``,
and the worst path of the level is a ``core_clk`` path.

The early sign-off run on the bank's DEF after global placement of run 5
passed its lock, placement (taps), exceptions, constrained and sdc checks.
The checks of the flow and the floorplan check were each seen to fail on a
broken input (`flow_checks.rst`).

Runs 7a to 7f were made in a build folder of their own, each from a copy of
the flow with one setting changed, and are not repeated by the flow as it
stands. Their netlist is the same as that of runs 7 to 9. The detailed routes
7g to 9g were made by a script outside the flow, which has no routing stage
yet. Runs 7 and 8 were replaced by run 9, whose bank and top the flow now
builds.

The equivalence check proved the bank's netlist after global placement of
run 9 equal to its RTL, and the early sign-off run on the same DEF passed its
lock, placement (taps), exceptions, constrained and sdc checks.
