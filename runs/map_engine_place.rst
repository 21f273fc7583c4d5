map_engine_place
================

The first run of the map engine's RTL (21,592 cells and 7,536 flops from
synthesis) through placement and the clock tree. Placement was close, with
WNS -7.7 ps and TNS -121 ps, but the tree took WNS to -85.3 ps and TNS to
-16,402 ps. Of the 632 failing endpoints, 538 started at ``rst_n``:

.. code-block:: text

   u_geometry.g_beat[7].u_gate.u_cell/ENA (ICGx8DC_ASAP7_75t_L)  946.58 1031.92  -85.33
   cfg_wr_reg$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)                 1049.35 1122.72  -73.37

The reset input went straight to the synchronous reset of most registers and
to the enables of the clock gates, inside the 178 ps that the port budget
leaves. A clock gate's clock pin sits about 110 ps ahead of the registers in
the tree, so an enable from a port has even less. Placement could not see this
because the clock was still ideal. The RTL's author then registered the reset
at the boundary, as every other input is.

The same run showed the scan input of chain 0 reaching its first flop across
the whole block, since the chains ran west to east and the engine's pins are
on its east edge. The stitch now runs each chain away from the pin edge in the
north half of its band and back in the south half (``scan_route
out_and_back``).

.. list-table::
   :header-rows: 1

   * - 
     - first RTL
     - reset registered, chains out and back
   * - placed WNS
     - -7.7 ps
     - 20.8 ps
   * - WNS after the tree
     - -85.3 ps
     - -32.0 ps
   * - TNS after the tree
     - -16,402 ps
     - -121.5 ps

The remaining misses after the tree are the subject of the clock tree record.
