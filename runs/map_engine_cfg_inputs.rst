map_engine_cfg_inputs
=====================

The routed map engine missed setup at SS by 17.4 ps on ten endpoints, all
from ``cfg_wr`` to the enable of the configuration registers' clock gate. The
gate's clock pin sits about 80 ps ahead of the registers' mean arrival, from
which the port budget counts:

.. code-block:: text

   711.20  862.60 ^ input external delay
            882.10 ^ u_cfg_gate.u_cell/ENA (ICGx6p67DC_ASAP7_75t_L)
   worst slack max -17.36

The configuration input registers now load on the free-running clock, and the
gate is gone. The block then routed with 2.1 ps in hand by the layout tool's
figure. Sign-off's own timing of the same layout reads -0.33 ps on one input
path, ``cfg_data[16]`` to ``cfg_data_reg[16]``, through an input buffer and
two hold buffers that repair put there against the port's hold budget.

.. list-table::
   :header-rows: 1

   * -
     - before
     - after
   * - WNS at SS, layout tool
     - -17.4 ps
     - +2.1 ps
   * - WNS at SS, sign-off
     - -20.6 ps
     - -0.33 ps
   * - hold, layout tool
     - 5.9 ps
     - 4.3 ps

The last 0.33 ps is left to the routed ECO stage.
