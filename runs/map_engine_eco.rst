map_engine_eco
==============

After the configuration inputs moved to the free-running clock, sign-off read
the routed map engine 0.33 ps short of setup at SS on one path. The input
``cfg_data[16]`` reaches ``cfg_data_reg[16]`` through its port buffer and two
hold buffers, and the port budget leaves that path about 100 ps between the
input delay and the register's setup time:

.. code-block:: text

   0.7112    0.8857 v input external delay
   0.0184    0.9058 v input1842/Y (BUFx3_ASAP7_75t_SL)
   0.0390    0.9448 v hold2266/Y (BUFx4_ASAP7_75t_R)
   0.0414    0.9862 v hold2267/Y (BUFx4_ASAP7_75t_R)
            -0.0003   slack (VIOLATED)

Hold at FF on the same path had 16 ps in hand, so one of the two buffers can
be faster, but removing either would leave hold just short. The layout tool
read the same layout 2.4 ps better than sign-off did, so the routed database
now goes through an ECO stage that aims for 6 ps of setup slack on the
extracted wires. Timing repair alone did not touch the hold buffers, so the
stage first gives each buffer on a path under that margin a faster threshold
flavour of the same size, as long as hold at every endpoint stays above the
flow's 4 ps margin. The flavours share their outline and pins, so only the
wires to the swapped cells were routed again.

Here 17 hold buffers and 9 port buffers were swapped on 26 input paths (25 to
LVT, 1 to SLVT), and ``hold2266`` is now a ``BUFx4_ASAP7_75t_L``. No cell moved or was added. The
detailed route ended with no violations, and the plane partition, which has
11.5 ps in hand, passed through unchanged.

.. list-table::
   :header-rows: 1

   * -
     - routed
     - after the ECO
   * - WNS at SS, layout tool
     - +2.1 ps
     - +6.1 ps
   * - WNS at SS, sign-off
     - -0.33 ps
     - +3.5 ps
   * - hold, layout tool
     - 4.3 ps
     - 4.3 ps
   * - hold at FF, sign-off
     - 4.0 ps
     - 3.9 ps

The worst setup path at SS is now ``credit_return`` to its port register, at
+3.5 ps. The sign-off slack, electrical and routing checks ran on the new
layout (``--only slack,clocks,electrical,routing``). DRC, LVS, antennas,
equivalence and the netlist simulations were not run on it.
