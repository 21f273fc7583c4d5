First synthesis
===============

The first synthesis of each level sets ``RANGE_LANES``. The plan estimates
23,000 cells for a partition with four lanes, 19,000 for the map engine and
12,000 for the top without the blocks.

.. list-table::
   :header-rows: 1

   * - level
     - build
     - cells
     - registers
     - source
   * - ``plane_part``
     - four lanes, RVT only, trial script
     - 13,037
     - 2,290
     - unit synthesis of the partition
   * - ``plane_part``
     - two lanes, RVT only, trial script
     - 8,920
     - 1,742
     - unit synthesis of the partition
   * - ``plane_part``
     - four lanes, the flow's script
     - 11,042
     - 2,290
     - ``make plane_part-synth``
   * - ``map_engine``
     - the flow's script
     - 23,027
     - 7,871
     - ``make map_engine-synth``
   * - ``scan_converter``
     - blocks as black boxes, the flow's script
     - 13,261
     - 4,480
     - ``make scan_converter-synth``

Four lanes come nearest the plan, so ``RANGE_LANES`` stays 4. The counts
stay off the estimates: the partition is about half its estimate, because its
filters map to few wide cells, and the map engine is a fifth over, because its
256-entry row table and its double geometry set are flops. Nothing was added
or removed to move them.
