top_floorplan
=============

The first top floorplan was built on the partitions' own outline of
138.78 x 113.13 um, taken from their view, and not on the planned 150 x
112 um. Two partitions, one channel and a north strip of 32 um do not fit
in 270 um with a 12 um channel, because 1.08 + 2 x 113.13 + 12 + 32 =
271.34 um. The floorplan script therefore gives the horizontal channel what
the north strip leaves, on whole rows and at most 12 um. That is 10.53 um
(39 rows), with a north strip of 32.13 um from the north partitions to the
die edge. The vertical channel is 11.99 um, because the partitions stand on
a 0.432 um grid in x (eight sites, nine M5 tracks) so that their M5 pins
land on the top's tracks.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 405 x 270 um (7500 sites x 1000 rows), core 1.08 um inside
   * - partitions
     - ``u_plane0``, ``u_plane1`` at y = 1.08 um (R0), ``u_plane2``,
       ``u_plane3`` at y = 124.74 um (MX), x = 85.97 and 236.74 um
   * - channels
     - 11.99 um vertical, 10.53 um horizontal
   * - east strip
     - 28.40 um from the core edge, 29.48 um from the die edge, elevation
       table flush with the core's east edge
   * - map engine
     - 66.69 x 124.2 um at x = 11.23 um, centred on the horizontal channel,
       8 um west of the partitions
   * - PLL
     - x = 216.43 um, top edge 0.25 um below the core's north edge, pins
       south, 5 um keep-out, 5.80 um from the keep-out to the north
       partitions
   * - rows
     - 1443 after cutting, 1938 taps at 25 um, no row piece under 14 um

The grid has M1/M2 rails, M5/M6 straps in the top's own rows, M6 straps
over the map engine joined to its M5 straps, M7 over everything, and an
M8/M9 mesh. The PLL pair has its own M7 to M9 stack over the PLL. The
core's M5 and M6 straps were first drawn across the PLL as well, over its
M6 supply pins. Temporary obstructions over the keep-out now hold them off
while the grid is built. Afterwards, the grid check reported:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   [INFO PSM-0040] All shapes on net VDDPLL are connected.
   [INFO PSM-0040] All shapes on net VSSPLL are connected.

The feed points are 68 for VDD and 59 for VSS, in a checkerboard of 20 um
steps on the M9 straps, plus one point for each net of the PLL pair on the
north end of its strap. They are written to
``build/scan_converter/power_sources.toml`` for the sign-off power
settings. No partition or map engine signal pin lies within 0.3 um of a
core strap on its own layer. The M5 straps in the horizontal channel stop
2.1 um short of the partition edges, which leaves room for pin access.

The east strip was first the planned 25 um. ``top_route`` explains why it
is now as wide as the 30 um rule for the east pins allows, and why the
east end of the horizontal channel carries a soft placement blockage.

Static IR drop was not analysed, because the blocks' views carry no power.
