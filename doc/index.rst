Obidos-EMC
==========

Obidos-EMC is a write-back embedding cache with a fused momentum update for one
HBM3 pseudo-channel, built in ASAP7 at 1.0 GHz. It holds 1,024 lines in eight
bank partitions under one top level. These pages describe it.

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - `Specification <specification.html>`_
     - The design, its pipeline, ordering rules, resets, floorplan, clocks,
       power, test and the B0 revision.
   * - `Interface <interface.html>`_
     - The top's ports, registers and the outcome wherever requests meet.
   * - `Bank partition ports <partition.html>`_
     - The ports and protocols between the top and a bank.
   * - `Update arithmetic <arithmetic.html>`_
     - The binary32 and BF16 arithmetic of the update lanes.
   * - `Constraints <constraints.html>`_
     - The timing constraints of each level and mode.
   * - `Protocol models <protocol_models.html>`_
     - The model checks of the ordering rules and what they found.
   * - `Integration notes <integration.html>`_
     - Pin orders, AXI values, resets, ring controller rules, power feed
       points and the B0 port changes.
   * - `Design review <design_review.html>`_
     - The faults found in the plan, their fixes and the tests that cover
       them.
   * - `Floorplan <floorplan.html>`_
     - Outlines, macro and pin placement, the supply grid, clock and scan
       structure, with the figures of the last runs.
   * - `Verification <verification.html>`_
     - The testbench, its runs and what each covers.
