map_engine_clock_tree
=====================

With the reset registered, the engine still missed by 32 ps after the tree,
now only on port paths. The tree was built of RVT buffers with an insertion
delay of 243 to 254 ps, and with 5% derates early and late each port path
loses about 40 ps on its setup side and about 25 ps on its hold side,
because the budget's reference register and the port register share no
clock path that could be credited back. Hold repair had also put two buffers
on ``ring_claim``:

.. code-block:: text

   711.20  946.41 ^ input external delay
   34.40   983.48 ^ hold4171/Y (BUFx4_ASAP7_75t_R)
   27.63  1041.67 ^ hold5281/Y (BUFx2_ASAP7_75t_R)
   -13.77 slack (VIOLATED)

We first repaired hold before setup with a margin of 4 ps instead of 10, which
brought WNS to -18.0 ps. The tree was then built of SLVT buffers, which cut
the insertion delay to 166 to 177 ps, and with it the derated spread at the
ports. That met timing after the tree, and the routed block came within a
picosecond.

Sign-off's electrical check then asked for a cell at every switching port,
so the flow now buffers the ports before repair. Those buffers cost the port
paths about 20 ps, and one RTL path is left that no layout change mends:

.. code-block:: text

   cfg_wr (in) -> u_cfg_gate.u_cell/ENA (ICGx5p33DC_ASAP7_75t_L)   -18.54
   sign-off: setup/func/SS: -0.020628 ns, cfg_wr to u_cfg_gate.u_cell/ENA;
             10 of 16194 endpoints miss, by 0.03508 ns in all

``u_cfg_gate`` in the map engine takes its enable from the ``cfg_wr`` port,
and the gate's clock pin is about 80 ps ahead of the registers, so the
enable has about 100 ps of the port's 178 ps. A second path, from
``cfg_start`` to the ready flag of the geometry registers (``start_request``
through the logic of ``take_pending`` and ``volume_done``), missed by 11 ps
in one build and met in the last.

.. list-table::
   :header-rows: 1

   * - 
     - RVT tree
     - hold first, 4 ps
     - SLVT tree
     - port buffers
   * - tree insertion delay
     - 243-254 ps
     - 243-254 ps
     - 166-177 ps
     - 166-177 ps
   * - WNS after the tree
     - -32.0 ps
     - -18.0 ps
     - 1.6 ps
     - -24.2 ps
   * - TNS after the tree
     - -121.5 ps
     - -808.1 ps
     - 0
     - -34.9 ps
   * - routed WNS, TNS, hold
     - 
     - 
     - -0.3, -0.6, -3.4 ps
     - -18.5, -18.5, 4.2 ps

Sign-off's electrical and clock checks pass on the last layout, with hold at
6.7 ps, and so do equivalence with the synthesized netlist and with the RTL,
placement, grid, routing, parasitics, corners, DRC (on 36 of 91 windows, with
13,615 markers in the 9 rules that stock blocks break too) and LVS. The
structure check still finds ``cfg_data[30]`` and ``cfg_data[31]`` read by
nothing, which is the RTL's. Power and drop need the bench and were not run.
The derated spread at the ports is a property of the 20% port budget with 5%
derates on the tree, and the partition sees the same at its smaller tree.
