Bank outline from the first syntheses
=====================================

Runs 1 and 4 to 5 in the table of ``README.rst``.

Run 1 placed the bank of RTL commit ``513492e`` on the outline that the
floorplan page derives: a core of 172.26 x 225.18 um, the macro row 10 um
below the middle. It reached 52.0% after placement repair, and the slow
corner met with 34.0 ps to spare. The worst paths lie inside the update
lanes' multipliers, about 20 gates from register to register::

  Startpoint: u_lanes.g_lane[0].u_datapath.u_eta_momentum.middle_product[2]$_DFF_P_
  Endpoint: u_lanes.g_lane[0].u_datapath.u_eta_momentum.out_product[0]$_DFF_P_
  timing: 5_place WNS 34.0 ps, TNS 0.0 ps, hold -4.2 ps, area 20168 um2 with macros, utilization 52.0%

Run 4 placed the bank of commit ``eb4d8ad`` on the same outline. Its netlist
had grown from 38,433 to 43,528 cells and from 10,448 to 13,533 flops, and
the bank measured 55.6%, outside the floorplan check's 52% within 3 points.
The height was derived again from that run: 21,578 um² at placement over
0.52 gives 41,496 um², which at the macro row's width of 172.26 um is 892
rows, a core height of 240.84 um. Run 5 placed the bank on that outline.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - core
     - cells and macros at placement
     - utilization
     - setup slack at SS
   * - 1
     - ``513492e``
     - 172.26 x 225.18 um
     - 20,168 um²
     - 52.0%
     - +34.0 ps
   * - 4
     - ``eb4d8ad``
     - 172.26 x 225.18 um
     - 21,578 um²
     - 55.6%
     - +19.3 ps
   * - 5
     - ``eb4d8ad``
     - 172.26 x 240.84 um
     - see the table of runs
     - see the table of runs
     - see the table of runs

Every figure here is after placement with estimated wires and ideal clocks.
The macros have typical views only, so each path through a macro is an
estimate. The outline follows the netlist: when the bank's cell area moves by
more than about 2% of its core (about 800 um²), derive the height again.
