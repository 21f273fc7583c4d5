Volume scan converter integration notes
=======================================

The scan converter is one hard block of 405 x 270 um on ASAP7, named
``scan_converter``. It takes detected echo samples on a 64-bit AXI4-Stream at
the west edge and sends 8-bit voxels with a forwarded clock at the east edge.
Inside it four ``plane_part`` partitions and one ``map_engine`` are hardened
blocks of their own, and the imaging PLL from the clock team sits against the
north edge as a black box. The core runs at 1.125 GHz from that PLL. The chip
sees one macro with signal pins on its edges and supply feed points on M9.
These notes give what a chip team needs to place, power, clock, constrain and
test it. The ports and what is seen at them are defined in the interface
document, and the function in the specification.

Release 2.0 is the current base. It holds the status packet (specification,
Stream packets, Status) in its RTL and spare groups at every level
(specification, Spare cells), laid out again from RTL with release 1.1's
outline, pins, floorplan, power grid, bumps and limits (run record Release
2.0). In its closing run (commit 67ed671) every level gave SIGNOFF PASS
and every project check passed. Release 2.1 will be a metal-only change on
its spare cells, so its cells, places and fill will be release 2.0's.
Figures below that name release 1.1's closing run (commit 8911c61) were not
measured again unless the text says so. What stays open, surviving mutants
of the tests, is listed in the README.

Hand-off views
--------------

``make handoff`` brings every level to its final stage and collects the views
into ``build/handoff``: release 2.0's. ``HANDOFF_TOP=eco`` collects the
blocks with an ECO's top instead. ``HANDOFF_AS_BUILT=1`` takes the routed databases as
``build/`` holds them, without running the flow. Every view is then read back
by a tool that uses it, and the target fails on a view that is missing or
cannot be read.

.. list-table::
   :header-rows: 1

   * - folder
     - contents
     - read back by
   * - ``gds``
     - ``scan_converter.gds`` with both blocks merged in, and each block alone
     - KLayout: one top cell, the outline of its LEF, no cell without a
       layout but the SRAMs and the PLL, and each block in the top equal to
       its own GDS
   * - ``lef``
     - abstracts of the top and both blocks
     - the layout tool's timer, against the Liberty pins of each corner
   * - ``lib``
     - Liberty of each level at SS, TT and FF, each written in a session of
       its own from constraints without port drivers
     - the timer, as above, and as the blocks' views when the top is timed
   * - ``netlist``
     - Verilog of each level, with the blocks as instances in the top's
     - the timer, linked against the LEF and Liberty
   * - ``spef``
     - parasitics of each level at SS, TT and FF
     - the timer, with every driven net annotated
   * - ``sdc``
     - the constraints of every mode as the layout resolves them (top:
       ``func``, ``bypass``, ``shift``; blocks: ``func``, ``shift``)
     - the timer, every named object present, slack at each corner
   * - ``power``
     - the bump list of the top, with each bump's net, centre, size and
       number of feed points
     - a script, against the feed points in the top's LEF
   * - ``pll``
     - the clock team's LEF, Liberty at SS, TT and FF and simulation model,
       copied unchanged
     - the timer (LEF and Liberty), and at the top's link
   * - ``logs``
     - the read-back logs
     -

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction. ``manifest.csv`` lists each file with its level,
view, corner or mode, its source under ``build/``, its SHA-256, the commit
of the checkout and whether the tree had uncommitted changes. Its last
column says ``current`` when every input that the flow stamped for that
level still matches the checkout, and ``stale`` when the views were built
from an earlier state.

The constraints name a reference register for each port budget with
``-reference_pin``, an option of OpenSTA, because the budgets count from the
clock at the block's registers (Port budgets below).

Outline and pins
----------------

The outline is 405 x 270 um, exactly 3:2, with the origin at the south-west
corner. No cell stands within 1.08 um of the edge. Every signal pin is a
0.024 x 0.084 um shape at the edge, on M4 on the west and east edges and on
M5 on the north and south edges. The positions below are those of the
top's LEF in the hand-off. The pins are placed by the floorplan script
inside fixed windows and can move within them, so the LEF in the hand-off
is the reference.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - position along the edge (um)
   * - west
     - ``s_axis_aclk``, ``s_axis_aresetn``, ``s_axis_tdata[63:0]``,
       ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - M4
     - y = 188.0 to 215.8
   * - east
     - ``vox_clk``
     - M4
     - y = 119.8
   * - east
     - ``vox_data[7:0]``, ``vox_valid``, ``vox_ready``, ``vox_row_end``,
       ``vox_vol_end``, ``vox_row_y[7:0]``, ``vox_row_z[7:0]``
     - M4
     - y = 122.8 to 133.3
   * - north
     - ``ref_clk``, ``pll_locked``
     - M5
     - x = 192.4 to 192.5
   * - south
     - ``scan_in[3:0]``
     - M5
     - x = 5.1 to 5.4
   * - south
     - ``scan_en``
     - M5
     - x = 42.1
   * - south
     - ``scan_mode``, ``rst_n``, ``status_error``, ``pll_bypass``,
       ``scan_in[5:4]``, ``scan_out[5:0]``
     - M5
     - x = 69.7 to 71.1
   * - south
     - ``scan_in[13:6]``, ``scan_out[13:6]``
     - M5
     - x = 222.8 to 232.7

Supplies
--------

The core supply ``VDD``/``VSS`` is 0.7 V (0.63 V at SS). It is fed from
16 um bumps, 40 um apart on each rail in a checkerboard. The ``VDD`` bumps
are centred at (11 + 40i, 20 + 40j) um, and each ``VSS`` bump stands 20 um
east and 20 um north of a ``VDD`` bump. Bumps that would cross the die edge
or the PLL's keep-out are left out, which leaves 68 on ``VDD`` and 59 on
``VSS``. Their centres are listed in ``power/scan_converter_bumps.csv`` of
the hand-off. The top layers under them are a mesh of 2 um straps with a
``VDD`` and ``VSS`` pair every 6 um on both M8 and M9, over a pair of
0.544 um M7 straps every 2.56 um. Every M9 strap of a bump's net that lies
wholly under the bump carries a feed point at the bump's centre (two or
three a bump, 157 on ``VDD`` and 136 on ``VSS``), and the top's LEF
lists these as ``VDD`` and ``VSS`` pins. The chip's bump must contact every
feed point under it, since the drop figures take each one as an ideal
source. The hand-off check confirms that each listed bump covers exactly its
feed points in the LEF.

The PLL has its own 0.7 V pair, ``VDDPLL`` and ``VSSPLL``, for 3 mA. Each has
one feed point on the PLL's own M7 to M9 stack over the macro: ``VDDPLL`` at
(238.608, 259.970) um and ``VSSPLL`` at (226.608, 264.970) um. The pair must
come from dedicated bumps and must never be joined to ``VDD`` or ``VSS``.

IR drop
-------

The requirements allow 2% of static drop on each rail in all, shared as
1.4% for the top and 0.6% for each hardened block, because the drops of
the levels add. Sign-off adds each block's own power from the block's run at
its instance in the top, so the top's figure at a partition already carries
the partition's current through the top's grid.

.. list-table:: Static drop, closing run (commit 8911c61)
   :header-rows: 1

   * - level
     - rail
     - drop
     - limit
   * - ``scan_converter``
     - ``VDD``
     - 1.23% (8.6 mV), at the elevation table
     - 1.4%
   * - ``scan_converter``
     - ``VSS``
     - 0.94% (6.6 mV), at ``u_plane0``
     - 1.4%
   * - ``scan_converter``
     - ``VDDPLL``
     - 0.74% (5.2 mV)
     - 1.4%
   * - ``scan_converter``
     - ``VSSPLL``
     - 0.49% (3.5 mV)
     - 1.4%
   * - ``plane_part``
     - ``VDD``, ``VSS``
     - 0.45%, 0.44%
     - 0.6%
   * - ``map_engine``
     - ``VDD``, ``VSS``
     - 0.26%, 0.27%
     - 0.6%
   * - sum, top and partition
     - ``VDD``, ``VSS``
     - 1.68%, 1.39%
     - 2%
   * - sum, PLL pair
     - ``VDDPLL``, ``VSSPLL``
     - 0.74%, 0.49% and the PLL's own
     - 2%

All figures are sign-off's own, from the closing run (run record
Release 1.1), with each block's power from its own run added at its
instance in the top. The top's worst ``VDD`` point is at the elevation table,
not at a partition; its drop at the partitions is lower, so the sum with
the partition's own drop is an upper bound. The grid solver's split of the
top's drop at the partitions, before and after the dense M7 and the moved
bumps, is in the run record Top power grid and block outlines. The drop
inside the PLL is the clock team's and is not included. The figures rest
on sign-off's macro power, which is higher than the requirements' assumption
alone (Estimates to replace), so they are estimates and bound the drop under
that assumption from above.

Clocks
------

The clock root sits at the PLL against the north edge, above the vertical
channel between the partitions. The PLL (``u_pll``, 28 x 20 um at x =
213.408 um, y = 248.670 um) faces its pins south to the glitch-free clock
switch (``u_clock_switch``) and the static mux after it (``u_clock_mux``),
which stand in a placement region just south of the PLL's keep-out. The mux
output is the root of the core tree, built with SLVT buffers on M4 to M7 to
the top's registers and to the clock pins of the five blocks, each of which
has its own tree inside.

.. list-table::
   :header-rows: 1

   * - clock
     - enters at
     - reaches
   * - core, ``clk_core`` (0.889 ns)
     - the PLL output, through the switch and the mux
     - every block and the top's core registers; it leaves the block only as
       ``vox_clk``
   * - reference, ``clk_ref`` (8 ns, 10 ns in shift)
     - ``ref_clk`` on the north edge, about 21 um west of the PLL
     - the PLL's reference input, the PLL control and the switch, and through
       the mux the whole core tree in bypass and shift
   * - fabric, ``clk_fabric`` (1.0 ns, 10 ns in shift)
     - ``s_axis_aclk`` on the west edge
     - the write side of the input FIFO, beside the west pins
   * - forwarded, ``clk_vox``
     - a twin of the leaf buffers of the voxel port flops (the output flops
       and the ``vox_ready`` registers, each set on a leaf of its own), fed
       from the same branch and placed beside them
     - ``vox_clk`` on the east edge

The PLL's Liberty has no arc through ``clk_out``, so the constraints create
``clk_pll`` on that pin, and the core clock and its latency count from
there. In bypass and shift they count from ``ref_clk``. In the flat run of
the closing run on commit 8911c61 (run record release_1_1) the core clock
reached the top's registers 356.2 to 504.9 ps after the PLL output at SS and
227.8 to 323.5 ps at FF, and the blocks' registers 347.1 to 456.1 ps and
222.6 to 291.1 ps. On the same layout ``vox_clk`` arrived 447.3 ps (late)
after it at SS and 280.7 ps at FF. In the closing run of release 2.0
(commit 67ed671) ``vox_clk`` leaves within 8.3 ps at SS and 5.2 ps at FF
of the clock of every voxel port flop, the output flops and the registers
that ``vox_ready`` reaches, against the 30 ps that the requirements allow.

Port budgets
------------

The block's constraints give the outside of every synchronous port a share
of the clock period, and the block closes its own part against it. A budget
counts from the mean clock arrival at the block's registers of that clock,
not from the clock pin, so the insertion delay of the block's tree belongs
to neither side. For the voxel port this is, to within the 30 ps above, the
edge of ``vox_clk``: the renderer gets 578 ps of every core period after the
clock reaches it to capture data and to return ``vox_ready``. Every minimum
delay is 0, so the outside must hold each signal for the hold margin of its
own flops.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - clock
     - func (ps)
     - bypass (ps)
     - shift (ps)
   * - ``vox_data``, ``vox_valid``, ``vox_row_end``, ``vox_vol_end``,
       ``vox_row_y``, ``vox_row_z``
     - out
     - core (reference in bypass and shift)
     - 578 (65%)
     - 5,200 (65%)
     - 4,000 (40%)
   * - ``vox_ready``
     - in
     - core, as above
     - 578 (65%)
     - 5,200 (65%)
     - 4,000 (40%)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - in, out
     - fabric
     - 450
     - 450
     - 4,000 (40%)
   * - ``status_error``
     - out
     - core, as above
     - 445 (50%)
     - 4,000 (50%)
     - 4,000 (40%)
   * - ``pll_locked``
     - out
     - reference
     - 4,000 (50%)
     - 4,000 (50%)
     - 4,000 (40%)
   * - ``scan_in``, ``scan_out``, chains 0, 1 and 4 to 13
     - in, out
     - core, as above
     - 445 (50%)
     - 4,000 (50%)
     - 4,000 (40%)
   * - ``scan_in[2]``, ``scan_out[2]``
     - in, out
     - reference
     - 4,000 (50%)
     - 4,000 (50%)
     - 4,000 (40%)
   * - ``scan_in[3]``, ``scan_out[3]``
     - in, out
     - fabric
     - 500 (50%)
     - 500 (50%)
     - 4,000 (40%)
   * - ``rst_n``, ``s_axis_aresetn``
     - in
     - none
     - 889 to the first flop, no hold
     - 889
     - 4,000
   * - ``pll_bypass``, ``scan_mode``, ``scan_en``
     - in
     - static
     - held by case analysis
     - held
     - ``pll_bypass`` at most 889 to its synchronizer

Sign-off timed every input as driven by ``BUFx4_ASAP7_75t_R`` and every
output with a 4 fF load, with 25 ps of setup and 8 ps of hold uncertainty
(the PLL's jitter included) and 5% of on-chip variation. A stronger load or a
weaker driver at the chip must be timed again with the hand-off views.

Straps, modes and start-up
--------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``pll_bypass``
     - ``scan_mode``
     - ``scan_en``
     - core clock
   * - ``func``
     - 0
     - 0
     - 0
     - PLL, 1.125 GHz after lock
   * - ``bypass``
     - 1
     - 0
     - 0
     - ``ref_clk``, PLL powered down
   * - ``shift``
     - free
     - 1
     - 1
     - ``ref_clk`` at 100 MHz

``pll_bypass`` and ``scan_mode`` are static straps and may change only while
``rst_n`` is asserted. The order at power-up is:

1. Assert ``rst_n`` and ``s_axis_aresetn`` and hold ``scan_en`` low.
2. Set ``pll_bypass`` and ``scan_mode`` for the mode.
3. Start ``ref_clk`` and ``s_axis_aclk``.
4. Keep both resets asserted for at least 64 ns with both clocks running,
   then release them.
5. In ``func`` the core starts on ``ref_clk``. The PLL control programs the
   dividers (9, 1, 1 after reset), waits until lock has been high for 16
   reference cycles after its synchronizer and moves the core to the PLL.
   ``pll_locked`` then rises.
6. Send the three kernels, then the geometry and the planes (specification,
   Stream packets). The stream may start before ``pll_locked`` rises. The
   core then runs on ``ref_clk`` and is only slower.

Resets
------

Both resets are active low, asynchronous to every clock, and may be asserted
at any time. Each must stay asserted for at least 64 ns, which is eight
reference cycles, with ``ref_clk`` and ``s_axis_aclk`` running;
``s_axis_aclk`` may stop outside the resets. A domain
enters reset at most three edges of its own clock after the input falls and
leaves it three edges after the input rises.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 64 ns
     - the core and reference domains, the clock switch (back to the
       reference clock), both FIFO pointers, ``status_error``
   * - ``s_axis_aresetn``
     - 64 ns
     - the fabric side and both FIFO pointers

After ``rst_n`` alone the kernels must be sent again before the next volume.
A status packet also clears ``status_error``. ``s_axis_aresetn`` does not,
and a packet that it cuts sets the bit. What each reset does alone is given
in the specification (Resets), and the status packet and what the host sends
again after ``s_axis_aresetn`` in the specification (Status).

Scan chains
-----------

There are 14 chains of ``SDFH`` flops, each on one clock. In shift both
``ref_clk`` and ``s_axis_aclk`` run at 100 MHz with ``scan_mode`` and
``scan_en`` high. Capture takes ``scan_en`` low with ``scan_mode`` still high.
With ``scan_mode`` high the reset synchronizers are bypassed, so both resets
act directly on the logic and must be held released while patterns run. The
flops have only an inverted output, so a chain's output is the complement of
its input where the polarity below says inverted. The lengths come from the
scan flush of the closing run on commit 8911c61, which shifted a pattern
through every chain. The longest chain takes 3,936 shift cycles, 39.4 us at
100 MHz.

.. list-table::
   :header-rows: 1

   * - ports
     - level
     - shift clock
     - flops
     - output polarity
   * - ``scan_in[0]``, ``scan_out[0]``
     - top, core side
     - ``ref_clk``
     - 1,637
     - inverted
   * - ``scan_in[1]``, ``scan_out[1]``
     - top, core side
     - ``ref_clk``
     - 1,637
     - inverted
   * - ``scan_in[2]``, ``scan_out[2]``
     - top, reference side
     - ``ref_clk``
     - 39
     - inverted
   * - ``scan_in[3]``, ``scan_out[3]``
     - top, fabric side
     - ``s_axis_aclk``
     - 1,155
     - inverted
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``u_map``
     - ``ref_clk``
     - 3,936
     - not inverted
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``u_map``
     - ``ref_clk``
     - 3,935
     - inverted
   * - ``scan_in[6]`` to ``scan_in[13]``, the same outputs
     - ``u_plane0`` to ``u_plane3``, two each
     - ``ref_clk``
     - 1,145 each
     - inverted

That is 21,499 scan flops. The two asynchronous flops of each reset
synchronizer and the clock switch's enable flops are on no chain. Each
synchronizer's third flop, the plain one, is a scan flop on its domain's
chain; ``scan_mode`` bypasses the synchronizer's output, so shift and
capture do not depend on it.

Layers and keep-outs
--------------------

The top routes signals on M2 to M7 and its clock tree on M4 to M7. M8 and M9
carry only the power mesh. The partitions use M1 to M6 and the map engine M1
to M5, under the top's M7 straps. The abstract obstructs M1 to M9 over the
whole outline, so no chip wire may cross the block, and the chip connects
only at the edge pins and the M9 feed points. V9 and the pad layer above
the feed points are the chip's.

Inside the block the PLL has a 5 um placement keep-out on every side, and
the blockage above it reaches the core's north edge. The PLL's abstract
obstructs M1 to M4 over the macro, so signals cross it on M5 and above, and
the core's M5 and M6 straps stay out of its keep-out. The partitions, the
map engine and the elevation table carry a 1.08 um halo. None of these
extends beyond the outline.

Block budgets against flat timing
---------------------------------

Each hardened block keeps 20% of the core period inside for every port,
counted from the mean clock arrival at its own registers, and gives the
top the other 80% (711.2 ps). In shift every block port keeps 60% of the
10 ns inside and gives 4,000 ps outside. The slack below is that of the
worst path through each group of block ports in the flat run, where the top's
and the blocks' netlists are timed together with the parasitics of both
levels. The table is generated from the flat timing logs of the closing run
on commit 8911c61 (run record release_1_1). Functional groups come
from the ``func`` mode and the scan ports from ``shift``. Where the four
partitions differ, the worst is given.

.. Generated by scripts/budget_table.py from the flat timing logs of make signoff on commit 8911c61 (run record release_1_1).

.. list-table::
   :header-rows: 1

   * - block ports
     - dir
     - budget outside (ps)
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``map_engine`` ``cfg_*``
     - in
     - 711.2
     - 308.3
     - 171.4
     - 596.6
     - 78.6
   * - ``map_engine`` ``cfg_*``
     - out
     - 711.2
     - 511.9
     - 220.4
     - 691.2
     - 91.4
   * - ``map_engine`` ``credit_*``
     - in
     - 711.2
     - 160.1
     - 492.4
     - 511.5
     - 251.9
   * - ``map_engine`` ``fill_*``
     - in
     - 711.2
     - 396.5
     - 305.2
     - 645.1
     - 133.9
   * - ``map_engine`` ``fill_*``
     - out
     - 711.2
     - 309.5
     - 138.4
     - 583.6
     - 69.5
   * - ``map_engine`` ``ring_*``
     - in
     - 711.2
     - 431.4
     - 188.1
     - 647.7
     - 84.4
   * - ``map_engine`` ``ring_*``
     - out
     - 711.2
     - 598.8
     - 127.6
     - 729.1
     - 58.9
   * - ``map_engine`` ``rst_n``
     - in
     - 711.2
     - 204.9
     - 482.5
     - 525.5
     - 235.6
   * - ``map_engine`` ``scan_in`` (shift)
     - in
     - 4,000
     - 5,647.2
     - 141.0
     - 5,795.5
     - 67.3
   * - ``map_engine`` ``scan_out`` (shift)
     - out
     - 4,000
     - 5,725.7
     - 132.7
     - 5,843.2
     - 61.8
   * - ``map_engine`` ``win_*``
     - out
     - 711.2
     - 70.8
     - 110.0
     - 459.8
     - 49.5
   * - ``plane_part`` ``fill_*``
     - in
     - 711.2
     - 298.4
     - 134.5
     - 597.2
     - 51.2
   * - ``plane_part`` ``psum_*``
     - out
     - 711.2
     - 147.2
     - 85.9
     - 493.5
     - 37.4
   * - ``plane_part`` ``rst_n``
     - in
     - 711.2
     - 385.4
     - 221.6
     - 593.8
     - 115.4
   * - ``plane_part`` ``scan_in`` (shift)
     - in
     - 4,000
     - 5,619.0
     - 130.6
     - 5,788.2
     - 59.8
   * - ``plane_part`` ``scan_out`` (shift)
     - out
     - 4,000
     - 5,643.9
     - 164.4
     - 5,788.7
     - 88.4
   * - ``plane_part`` ``win_*``
     - in
     - 711.2
     - 182.7
     - 110.0
     - 525.4
     - 49.5

Estimates to replace
--------------------

Some figures rest on views that the chip team should replace with its own:

* The SRAMs (``fakeram_256x64`` and ``fakeram7_128x64``) have only a typical
  timing view, which stands in at every corner under a 10% derate. Every
  slack through them is an estimate.
* Their power in sign-off is the SRAM Liberty's clock energy (1.345 pJ on
  every clock edge, about 3.0 mW at 1.125 GHz for both sizes, and 0.13 mW of
  leakage) with the requirements' assumption of 3 mW for each 256 x 64 and
  1.5 mW for each 128 x 64 macro added on top, 41 macros in all. A 256 x 64
  thus counts 6.15 mW and a 128 x 64 4.65 mW.
* The PLL draws the 2.1 mW (3 mA at 0.7 V) that the clock team states. Its
  LEF and Liberty are the clock team's description, and its Liberty has no
  timing arc through ``clk_out``.
* The power of each partition (66.5 mW) and of the map engine (7.6 mW) comes
  from each block's own sign-off run on a simulation without cell delays,
  so glitch power is left out. The top's run counts each block with that
  figure and gave 289.3 mW for the whole block, 2.1 mW of it on the PLL
  pair.

With every SRAM at the requirements' assumption alone, a partition draws
35.0 mW (50.0 mA at 0.7 V) against sign-off's 66.5 mW (95.0 mA), and the
core supply of the whole block 158.1 mW (226 mA) against 287.2 mW (410 mA).
The map engine has no SRAM and the PLL pair is the clock team's figure, so
both are the same either way. These figures come from
``scripts/power_split.py`` on the sign-off power reports of the release 1.1
closing run (run record Release 1.1, section Closing run). The
specification gives each level's split (Power grid, section Currents).

The drop figures above were signed off at sign-off's currents, the higher
ones, so they are estimates too, and they bound the drop under the
requirements' assumption from above.

Not run
-------

The flat run, the scan lengths and the drop figures come from the layouts
named with them and were not repeated on later rebuilds. The hand-off
read-back times each level alone on its own views and does not repeat the
flat run.
