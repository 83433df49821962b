Flow checks seen to fail
========================

Each check of the flow and the floorplan check was run once on a broken
input, on the bank of run 1, each in a copy of the flow with one change.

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

A grid for the macros that has no connection of its own still reached the
macros through the core grid's straps, so that case passes, as it should.
