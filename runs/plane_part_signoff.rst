plane_part_signoff
==================

The first whole sign-off run of the routed partition (``plane_part_route``).
Every check that judges the layout, the netlist and the constraints passed:

.. code-block:: text

   PASS  placement, grid, size, structure, design, equiv, lvs, parasitics
   PASS  slack, electrical, corners, macros, routing, crossings, drc
   PASS  exceptions, constrained, clocks, sdc, rtl, bench, coverage, mutants
   setup_slack_ns=0.017316 hold_slack_ns=0.005622 utilisation_pct=55.1
   clock_skew_ns=0.0113 clock_slew_ps=33.6 drc_violations=0 router_violations=0
   lines_percent=100 branches_percent=100 mutants_percent=100 control_mutants_percent=95

Three checks stayed open. Gate-level simulation failed in every run from a
random start and from all ones, on an RTL assertion of the refill control in
the top's RTL (``slot_after_grant``), because the top's reset synchronizers
hold an arbitrary value for two edges before the reset reaches the logic. The
RTL assertions are now armed by the first reset that they see. Power and IR
could not run, because the bench took the partition's 0.889 ns as the
reference period and ran the core nine times too fast. The bench now takes a
period below 2 ns as the core period. Both need the next run. The drop of
0.45% on VDD in the layout tool's own analysis at a flat activity of 0.2 is
an estimate only.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, hold at SS and FF
     - +17.3 ps, +5.6 ps
   * - synthesized cells, placed cells
     - 11,032, 12,463
   * - die
     - 138.78 x 113.13 um
   * - DRC markers outside the rules that stock blocks break
     - 0

Second whole run
----------------

With the assertions armed by the first reset, the clock switch's reference
side reset and the bench's core period, the same layout signs off
(``runs/excerpts/plane_part_signoff.txt``, recorded in ``runs/signoff.csv``):

.. code-block:: text

   PASS  power        3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS plane_part: 27 passed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power on the workload (SRAMs at 3 and 1.5 mW each)
     - 66.4 mW
   * - static drop
     - 0.45% against 0.6%
