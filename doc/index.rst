Shofar-SMD documents
====================

Shofar-SMD is one memory channel's coordinate sorter and duplicate marker,
hardened as the ASAP7 block ``shofar_smd``. Its documents are these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - document
     - contents
   * - `Specification <specification.rst>`_
     - what the block does, its units, clocks, modes, scan, floorplan, power
       and targets
   * - `Interface <interface.rst>`_
     - ports, streams, ring packets and registers, the binding contract
   * - `Binner <binner.rst>`_
     - ingest, bucket map, staging and the DMA output stream
   * - `Sort engine <sort_engine.rst>`_
     - bucket loading, merge passes and the merge tree
   * - `Duplicate marker <duplicate_mark.rst>`_
     - signature hash, table lookup and the duplicate stream
   * - `Control, clocks and resets <control.rst>`_
     - clock structure, resets, ring node, registers and memory BIST
   * - `Verification <verification.rst>`_
     - testbench, reference model, bench runs and the project's own checks
   * - `Test <test.rst>`_
     - scan chains, shift groups, memory BIST and the project's own checks
   * - `Flow <flow.rst>`_
     - the implementation flow stage by stage and its settings
   * - `Floorplan <floorplan.rst>`_
     - outline, macro placement, channels and pins
   * - `Power grid <power_grid.rst>`_
     - grid layers, bumps and IR-drop analysis
   * - `Integration notes <integration.rst>`_
     - what the chip top provides and receives
   * - `Design review <design_review.rst>`_
     - faults found in the plan, their fixes and the tests that cover them
