Block sign-off on the frozen outlines, again
============================================

The blocks were rebuilt on their frozen outlines after the sizing trial of
the record Top power grid and block outlines, and the top's fourth run
found no run of their own on the rebuilt GDS (its levels check). Both were
judged again by whole runs on commit c4e2463, whose block flow equals that
of the earlier passing runs.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, hold
     - power
   * - ``plane_part``
     - SIGNOFF PASS, 27 passed
     - +17.3 ps, +5.6 ps
     - 66.4 mW
   * - ``map_engine``
     - SIGNOFF PASS, 26 passed
     - +3.5 ps, +3.9 ps
     - 7.65 mW

The figures equal those of the earlier runs, as the flow repeats exactly at
a fixed thread count. The top was not judged again after these runs, so its
drop with the partitions' power on the dense mesh is still not measured.
The map engine's own hold margin stays at +3.9 ps, under the 4 to 6 ps that
flat timing loses inside a block; flat timing on the top's run 4 still
passes hold (+20.6 ps at SS and +7.5 ps at FF on register paths).
