Clock spine on its own layers (top runs R30 to R32)
===================================================

On top run R29 ``check-clock`` read 717.1 ps of insertion and 222.1 ps of
skew over both levels, 12.0 ps and 5.4 ps worse than on R24. The spine
reached banks 0 to 3 at 395 to 409 ps nominal and banks 4 to 7 at 374 to
381 ps, although both halves have the same buffers at the same distances.
These runs find the cause and mend it in the flow. Each starts from the
placement of R29, which the flow rebuilt identically (the DEFs of stages
1 to 6 had the same checksums), and the bank is bank run B19.

Cause
-----

The routed wires of R29 show it. Per layer, from the final DEF::

  clkspine_4_0_repeater_2_net  M4 99.0 um  M5 10.1  M6 41.8  M7 6.8   (west)
  clkspine_4_4_repeater_2_net                       M6 137.2 M7 12.2  (east twin)
  clkspine_4_0_net             M4 8.8      M5 1.1   M6 200.7 M7 27.6  (west)
  clkspine_4_4_net             M4 1.9               M6 206.8 M7 8.2   (east twin)

The router had the whole M2 to M7 range for clock nets, while the clock
stage builds and matches the tree on M6 wire estimates. In the south band,
where the spine runs among the AXI buses, it took 99 um of one west stretch
down to M4, whose resistance is about twice M6's (2,839 ohm against 2,034 ohm
for the twin in the sign-off's parasitics). A trial global route of R29's
clock stage database, made by a short script outside the flow, showed that the same freedom put whole stretches on M4 elsewhere
too (``clkspine_2_2_repeater_1_net`` 107 um on M4), so which half came out
slower was a matter of congestion. The spine's nets also had no non-default
rule, where the tree builder gives each of its 682 trunk nets twice the
layers' spacing, and coupling to neighbours was about half of each spine
net's capacitance (0.03 of 0.05 pF on ``clkspine_4_0_net``).

The same trial with the router's clock range set to M6 to M7 put every
spine stretch on M6. The router gives that range only to nets that feed
other clock cells, so the 1,200 or so leaf nets stayed on M2 to M5, and the
trunks moved up: M6 and M7 guides of the other clock nets rose from 16.0 to
36.8 mm, and the overflow of that global route fell from 5,249 to 1,760.

Fixes
-----

- R30 (commit ``ed72828``, first part): clock range M6 to M7 in the route
  stage, the routed repair and B0's ECO.
- R31 (commit ``ed72828``): the spine's nets also get a rule of twice each
  layer's spacing at the default width. A wider wire was not used, because
  the deck flags M6 and M7 widths that are even multiples of the minimum
  (``M6.W.3``) and cuts narrower than the wire (``V5.M6.AUX.2``).
- R32 (commit ``90a1a53``): the clock stage aims the top's registers 20 ps
  after the banks' registers on the placement's estimates. On R31 flat
  timing missed hold on the AXI outputs by 13.0 ps at FF, because it counts
  port budgets from the mean over both levels' registers, and on routed
  wires the top's registers came out 46 ps earlier against the banks than
  the estimates said (33 ps on R29). The lead adds one delay buffer at the
  port, three in all. A full lead would put the top's latest registers
  after the banks' and raise the insertion.

Results
-------

Clock and flat figures are on the flow's final extraction, which for R29
gave the same ``check-clock`` figures as the sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - bank pins, nominal
     - ``check-clock`` insertion, skew
     - flat timing setup, hold
     - flow setup, hold
     - overflow, first and after repair
     - cells, hold buffers
   * - R29
     - 374.1 to 408.8 ps
     - 717.1 ps, 222.1 ps
     - -44.1 ps, -4.3 ps
     - +8.9 ps, +4.3 ps
     - 5,249, 4,544
     - 102,288, 20,364
   * - R30
     - 383.1 to 400.9 ps
     - 709.1 ps, 227.6 ps
     - not run
     - +13.1 ps, +3.7 ps
     - 1,760, 4,239
     - 102,558, 20,601
   * - R31
     - 344.1 to 356.3 ps
     - 661.7 ps, 179.1 ps
     - -23.8 ps, -13.0 ps
     - +7.2 ps, +7.0 ps
     - 5,715, 5,308
     - 95,009, 13,045
   * - R32
     - 348.7 to 358.8 ps
     - 679.5 ps, 175.3 ps
     - +4.3 ps, +5.8 ps
     - +19.8 ps, +10.2 ps
     - 5,599, 4,874
     - 94,174, 12,507

On R30 the spine lay on M6, but with jogs of up to 41 um on M7 where
neighbours took its track, and its forks still reached their two banks 12
and 19 ps apart, so the bank pins spread over 18 ps. The top's own trunks,
now on M6 and M7, reached the earliest registers 14 ps sooner, so the skew
grew. With the double spacing (R31) the top's share of insertion fell from
409 to 356 ps. On R32, against R30, the wire of each stretch is up to 13 ps
faster at SS with derates (from ``clkspine_4_0`` to the next repeater 17.5
against 30.8 ps), both second-level buffers switch at 228.8 ps, the four
third-level ones within 3.2 ps of each other, and the two halves arrive
alike, banks 0 and 7 first and the middle banks last, as the structure has
it.
With the lead (R32) the top's registers stand nearer the banks', so hold
repair added 7,857 fewer buffers than on R29 and flat timing passes; the
insertion rose by 17.8 ps to the top's own latest registers.

The first global route's overflow of R31 and R32 is back near R29's,
although only the spine's 23 nets differ from R30: the global router's
result moves that much between near-equal inputs. Each run was routed in
detail with no violations.

B0 was made again on each of R31 and R32. On R32 its ECO touched 313 cells
(0.33%), left the 1,909 clock tree cells as they were and ended at +6.0 ps
setup and +9.9 ps hold in the flow.

Not checked: the bank's trunk nets were not given the same range, since
they lie 88% on M4 and M5 already (the bank routes to M5), and the bank was
not rebuilt.

R32 was built in a second build folder beside R31, from the same commit and
synthesis, and then moved into the flow's build folder.
