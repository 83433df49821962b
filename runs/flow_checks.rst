Flow checks seen to fail
========================

Each check of the flow and the floorplan check was run once on a broken
input, on the bank of run 1 or the layouts of run 7, each in a copy of the
flow or of the DEF with one change.

.. list-table::
   :header-rows: 1

   * - broken input
     - target
     - result
   * - a false path from a port that does not exist, added to the constraints
     - ``setup-emc_bank``
     - fails: the log holds the warning that the port is not found
   * - every output delay taken out of the constraints
     - ``global-emc_bank``
     - fails: every output and its endpoint listed as untimed, by name
   * - a pair channel of -10 um, so that the macros of a pair overlap
     - ``floorplan-emc_bank``
     - fails: the overlapping macro is refused when it is placed
   * - no grid for the macros
     - ``pdn-emc_bank``
     - fails: VDD is not connected throughout
   * - weight macro 0 turned to R0 in the placed DEF
     - floorplan check
     - FAIL on macros (pair 0 pins do not face its channel), exit 1
   * - a DEF that does not exist
     - floorplan check
     - exit 1
   * - the top of run 2, whose channels came to 12.2 um
     - floorplan check
     - FAIL on macros, exit 1
   * - the placed top of run 7 with the die of run 5 (1,501.2 x 264.6 um)
     - floorplan check
     - FAIL on outline (5.67:1 against 6.0:1), exit 1
   * - the placed bank of run 7 with one flop moved into pair channel 0
     - floorplan check
     - FAIL on macros (1 cell in pair channel 0), exit 1
   * - a settings file without a typical corner for the bank's views
     - ``abstract-emc_bank``
     - fails: the typical view's session stops on the missing corner
   * - a global route option given a name instead of a number
     - ``route-trial-emc_bank``
     - fails: the router's error is in the log and no report is written

A grid for the macros that has no connection of its own still reached the
macros through the core grid's straps, so that case passes, as it should.

The floorplan check also failed once on a good layout: on the bank of run 7
it reported chain 2 as broken, because repair had sized an inverter on that
chain up to a clock inverter (``CKINVDCx20``), which the check did not follow.
It now follows clock inverters as it does other inverters, and the chain
traces whole.
