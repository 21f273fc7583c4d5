plane_part_place
================

The first placement of the partition's own RTL (2,290 flops, all swapped to
scan flops, 11,042 cells from synthesis). Global placement, the scan stitch
into two chains of 1,145 flops, then repair at SS with hold at SS and FF, on
ideal clocks.

.. code-block:: text

   worst slack max 29.64
   worst slack min 3.03
   tns max 0.00
   Design area 8292 um^2 55% utilization.

Every one of the five worst setup paths ends at an output port. The outputs
keep 178 ps inside, less 25 ps of uncertainty, and each partial sum bit
leaves through the flop's QN and an inverter, because the scan flop has no Q:

.. code-block:: text

   82.93  u_azimuth_filter.partial[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   33.48  _13109_/Y (INVx1_ASAP7_75t_SL)
   116.98 data arrival time, 152.80 required, 35.82 slack

The register-to-register paths of the filters all have more than 30 ps in
hand, so the RTL needs no change for the partition's timing at this stage.
Hold before the tree comes only from the scan links and the SRAM inputs,
which took 201 hold buffers.

.. list-table::
   :header-rows: 1

   * - 
     - stand-in netlist
     - RTL
   * - WNS at SS
     - 40.6 ps
     - 29.6 ps
   * - hold, SS and FF
     - 0.7 ps
     - 3.0 ps
   * - utilization
     - 55.1%
     - 55%

The clock was ideal, so the port paths were not yet timed against the mean
clock arrival. The clock-tree and routed runs do that.
