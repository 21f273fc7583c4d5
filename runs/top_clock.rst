top_clock
=========

The first top clock tree was built from the clock sources with the blocks'
SLVT buffers and a skew limit of 30 ps, then repaired against the
propagated clock at SS for setup and at SS and FF for hold. The blocks had
been rebuilt just before, with the map engine now 66.69 x 124.2 um, and
the placement under this tree met with 32.0 ps where ``top_place`` had
52.5 ps on the earlier views.

The tree builder traced the core tree from ``ref_clk`` through the static
mux, so one tree of 513 buffers and 23 levels carries the reference and
the core sinks:

.. code-block:: text

   [INFO CTS-0098] Clock net "ref_clk"
   [INFO CTS-0901]  Latency 85.9 - 526.8 ps, skew 440.9 ps, largest slew at a register 62.6 ps, wire 16384 um
   [WARNING CTS-0915] 1 clock net(s) may not reach the rails within a pulse, and timing does not show that. The worst is at vox_clk: slews of 380 and 335 ps, a pulse of 435 ps.

The skew figure counts the clock gates, which the tree reaches up to 479 ps
before their registers. By the timer, the registers of ``clk_core`` lie
101.9 ps apart, derates included, and the tree keeps 74 ps back for what
routing may add. The RTL drives ``vox_clk`` from the root of the
core tree, 300 um from the east pin, hence the slow edge. The clock script
now moves the port to a buffer on the leaf net of the voxel port flops,
placed beside them, after the tree is built.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
   * - worst setup slack at SS
     - 32.0 ps
     - 1.3 ps (``vox_ready`` to ``u_voxel_port.vox_vol_end``)
   * - worst hold slack
     - 0.2 ps
     - 4.2 ps, after 320 hold buffers
   * - window bus
     - not recorded
     - 252.8 ps
   * - fill bus
     - not recorded
     - 250.1 ps
   * - partial sums
     - not recorded
     - 442.9 ps
   * - voxel outputs
     - not recorded
     - 59.0 ps
   * - area over the core
     - 75,001 um2, 70%
     - 75,135 um2, 70%

Clock arrival, early and late, with the blocks' own trees still to come
inside their pins:

.. list-table::
   :header-rows: 1

   * - pin
     - SS (ps)
     - FF (ps)
   * - ``u_map/clk``
     - 198.8 to 226.5
     - 132.2 to 150.6
   * - ``u_plane0/clk``, ``u_plane2/clk``
     - 222.6 to 253.3
     - 145.5 to 165.4
   * - ``u_plane1/clk``, ``u_plane3/clk``
     - 215.7 to 245.7
     - 142.2 to 161.7
   * - ``u_voxel_port.vox_valid`` clock pin
     - 338.3 to 388.9
     - 220.6 to 252.6
   * - ``vox_clk``
     - 361.0 to 412.4
     - 228.7 to 260.1

The forwarded clock leaves 22.6 ps after the port flops' clock at SS and
8.2 ps after it at FF, inside the 30 ps that the specification allows.

The ready input is again the worst path, now with 1.3 ps. The tree is not
yet the planned one, with its root at the PLL, a trunk down the vertical
channel and branches along the horizontal channel. That needs a tree of
its own on the mux output, with the gated nets listed, and the same
check of the forwarded clock. Not checked: routed clock wires, clock-pin
slew at each corner and mode, and the bypass and shift modes. These
figures rest on block views and ideal-wire estimates, so they are
estimates.
