Routing demand in the bank's pair channels
==========================================

Runs 1a to 1c in the table of ``README.rst``.

Placement alone does not show whether the bank routes, so the placed bank of
run 1 was given a trial global route on M2 to M5, with the unbuilt clock net
left out. It ended with overflow, almost all of it horizontal on M2 and M4,
in the pair channels and at the macros' pin edges between x = 50 and 120 um
and y = 60 and 160 um, which is the middle of the macro row::

  Layer   Resource  Demand   Usage (%)  Max H / Max V / Total Congestion
  M2        919528  168929     18.37%       4 /  0 / 14279
  M4        938390  273824     29.18%       8 /  0 / 16226
  Total    4422583 1170190     26.46%      12 / 15 / 34215

Each weight and momentum macro has 267 pins on its channel edge, at a pitch
of 0.288 um, and the cells in the 5.84 um of rows between the two edges reach
both. Two changes were tried on the same netlist, each placed and routed the
same way.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - setup slack at SS after the trial route
   * - 1a
     - none (8 um channel, 1.08 um keep-out)
     - 34,215
     - -315 ps
   * - 1b
     - keep-out 2.16 um
     - 28,879
     - -373 ps
   * - 1c
     - channel 12 um (core 188.28 x 206.28 um)
     - 20,805
     - -401 ps

The wider channel takes 40% of the overflow away but leaves the rest, and
widens every bank by 16 um, the strip by 129 um. Neither change was taken
into the flow. The channel stays at the plan's 8 um until the clock tree and
a full route show where the routes end; the trial route's slack is a first
sign that wires around the macro row will cost more than placement shows.
This is open.
