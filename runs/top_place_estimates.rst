top_place_estimates
===================

The first top placement ran before either block was routed. The blocks
stood in as estimated views, an abstract LEF and one Liberty model a corner
written from each block's placed database with ideal clocks. The map engine
was then 35.64 x 65.61 um. The netlist came from synthesis of the top RTL
with the blocks and the PLL as black boxes. The RTL's clock mux had no
named cell yet, so an AO22 with the instance name that the constraints
expect (``u_clock_mux.u_cell``) stood in for it. Without it ``clk_core``
is not created and every core register is unclocked.

Placement met the clock at SS with ideal clocks. The worst path was the end
of the top's first core chain:

.. code-block:: text

   Startpoint: u_voxel_port.vox_row_end$_DFFE_PP_
   Endpoint: scan_out[0] (output port clocked by clk_core)
                                 39.09   slack (MET)

The chains ran west to east through their bands, so chain 0 ended in the
east strip, about 370 um from its port on the south edge of the west strip,
and the port still has half the core period outside in ``func``. Each top
chain now runs east through the north half of its band and back west
through the south half, so that both of its ends lie in the west strip.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - with the returning chains (``top_place``)
   * - worst slack at SS
     - 39.1 ps, ``scan_out[0]``
     - 37.8 ps, ``vox_ready``
   * - worst top chain output
     - 39.1 ps
     - 271.8 ps (``scan_out[3]``), the core chains above 98 ps
   * - window bus, map engine to partitions
     - 273.6 ps
     - 211.0 ps
   * - fill bus
     - 267.5 ps
     - 329.5 ps
   * - partial sums to the combine
     - 431.3 ps
     - 455.4 ps

The two runs differ in more than the chains, because the second one used
the routed block views and the map engine of 64.8 x 120.69 um. The window
bus has about 60 ps less there, with the same 8 um between the engine and
the partitions, so the difference lies in the engine's routed view and its
taller pin edge. All figures
rest on block views and the SRAMs' typical-only timing, and the clocks are
ideal, so they are estimates.
