top_place
=========

This run placed the top on the blocks' own views from their routed
layouts: the partitions at 138.78 x 113.13 um and the map engine, now
grown to 64.8 x 120.69 um, in the west strip with 16 um of rows west of
it. The netlist and its stand-in clock mux cell are those of
``top_place_estimates``. The clocks are ideal, and each block view already
counts its own tree (231 ps in the map engine, 148 ps in a partition), so
the report places the blocks' registers on the top's ideal edge.

The first pass met timing with 42.0 ps, but it left the voxel port's flops
at y = 236 to 252 um, some 110 um north of their pins at y = 120 to
131 um, although still within 25 um of the east edge. The clock switch and
static mux had gone to the west corner of the area below the PLL, 19 um
west of the PLL's output pin, pulled by the reference clock pin. Three
placement regions now hold these cells:

- ``clock_root``, the switch and mux, over the vertical channel between
  the north partitions and the PLL's keep-out,
- ``voxel_port``, the port flops, 10 um around the span of the voxel pins
  and within 10 um of the east edge,
- ``voxel_side``, the combine and the output FIFO, in the east strip from
  the elevation table's foot to 60 um above the horizontal channel.

In a pass with these regions, the partitions' scan inputs still ran from
the south edge of the west strip, and the worst of them met with 41.5 ps.
Their pins moved to the south edge below the vertical channel, which took
it to 89.2 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - with regions and scan pins
   * - worst setup slack at SS
     - 42.0 ps
     - 52.5 ps (``vox_ready`` to ``u_voxel_port.vox_row_z[7]``)
   * - worst hold slack at FF
     - 0.3 ps
     - 0.2 ps (``s_axis_tdata`` to the input FIFO)
   * - port flops, farthest from the east edge
     - 25.4 um
     - 11.1 um
   * - port flops, y span
     - 236.2 to 252.4 um
     - 132.8 to 140.7 um
   * - clock mux cell
     - x = 214.5 um
     - x = 238.5 um, channel 227.8 to 239.8 um
   * - area over the core
     - 74,563 um2, 69%
     - 75,001 um2, 70%

The boundary paths of the last pass, at SS:

.. list-table::
   :header-rows: 1

   * - path
     - worst slack
     - note
   * - window bus, ``u_map`` to ``u_plane1`` and ``u_plane3``
     - 214.3 ps
     - 128 ps inside the engine, then about 230 um over four buffers
   * - fill bus, refill registers to ``u_plane1``
     - 336.0 ps
     -
   * - partial sums to ``u_combine.partial``
     - 471.4 ps
     - 110 ps inside the partition, then about 270 ps of wire
   * - ``u_voxel_port.credit_return`` to ``u_map``
     - 237.1 ps
     - crosses the die from the east strip
   * - voxel outputs
     - 96.5 ps
     -
   * - ``vox_ready`` to the port flops
     - 52.5 ps
     - seven levels of logic after the port

The worst path is the ready input. With 578 ps outside, ``vox_ready``
passes the read pointer's increment and the output registers' enables in
the 286 ps that remain:

.. code-block:: text

   578.00  578.00 ^ input external delay
    13.37  591.37 ^ vox_ready (in)
    38.90  634.81 ^ _15923_/Y (OA21x2_ASAP7_75t_SL)
    12.19  647.23 v _15924_/Y (INVx4_ASAP7_75t_SL)
    38.30  685.65 v rebuffer3348/Y (BUFx3_ASAP7_75t_SL)
    21.98  708.60 ^ remap4006/Y (AOI21x1_ASAP7_75t_L)
    56.19  764.87 ^ _24907_/Y (AO21x1_ASAP7_75t_L)
     4.91  769.79 ^ u_voxel_port.vox_row_z[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
           52.47   slack (MET)

The flops already sit beside the pin, so the floorplan can't shorten it
further. A skid register on ``vox_ready`` in the voxel port would leave one
gate between the port and a flop.

The window bus is next. After the tree, its margin falls by the difference
between the engine's and the partitions' own insertion delays, some 83 ps,
unless the top's tree delivers the engine's clock that much earlier.

Not checked here: the clock tree, routing and congestion in the 10.53 um
channel, static IR drop, and the stitched top chains in a shift
simulation. The figures rest on block views, the SRAMs' typical-only view
and ideal clocks, so they are estimates.
