map_engine_signoff
==================

The first whole sign-off run of the map engine after the routed ECO stage
(``map_engine_eco``), recorded in ``runs/signoff.csv``. The excerpt of its
verdicts is ``runs/excerpts/map_engine_signoff.txt``.

Every check passed but one item. The run read an open-item row for the setup
miss that the ECO had already cleared, and sign-off fails a row under which
nothing fails:

.. code-block:: text

   FAIL  slack        30 of 31 items passed
         fail pending/*: nothing fails under the pending row map_engine:slack: remove the row
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL map_engine (not signed off): 25 passed; failed: slack

The row is removed. Gate-level simulation from all ones passed only after the
clock switch's reference side was given its own reset (an earlier run of the
same stage hung with five beats accepted and no core clock).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, hold
     - +3.5 ps, +3.9 ps
   * - power on the workload, static drop
     - 7.65 mW, 0.30% (2.1 mV) against 0.6%
   * - synthesized and placed cells
     - 23,027 and 25,862
   * - utilization
     - 64.2% against the 60% target
   * - lines, branches, mutants, control mutants
     - 99.5%, 99.4%, 93%, 100%

The drop and the SRAM-free power are estimates only in that the activity comes
from a simulation without cell delays.

Second whole run
----------------

With the stale row removed, the same layout signs off
(``runs/excerpts/map_engine_signoff.txt``, recorded in ``runs/signoff.csv``):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS map_engine: 26 passed
