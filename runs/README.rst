Runs
====

Each row is one run of a level's flow. WNS, TNS and hold are the layout tool's
own figures at the stage reached, with setup at SS and hold at SS and FF, on
placement estimates up to the clock tree and on extracted wires after routing.
They rest on the SRAMs' typical-only timing view under a 10% derate, so they
are estimates. Where sign-off timed the same layout (``signoff run --only
slack,clocks,electrical``), its setup and hold figures follow in brackets.
Area is the cell and macro area and its share of the core. The records beside
this file explain the runs that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - ``plane_part_channels``
     - ``plane_part`` (stand-in netlist)
     - placement, stopped at the legality check
     - 40.6
     - 0
     - 0.7
     - not routed
     - not routed
     - 8,277 um2, 55%
   * - ``plane_part_place``
     - ``plane_part``
     - placement
     - 29.6
     - 0
     - 3.0
     - not routed
     - not routed
     - 8,292 um2, 55%
   * - ``plane_part_route``
     - ``plane_part``, first routed
     - detailed route, views, GDS
     - 10.0 (sign-off 10.1)
     - 0
     - 5.6 (sign-off 3.8)
     - 0
     - 0
     - 8,349 um2, 55%
   * - ``plane_part_route``
     - ``plane_part``, port buffers, M5 at 2.688 um
     - detailed route, views, GDS
     - 11.5 (sign-off 17.3)
     - 0
     - 7.5 (sign-off 5.6)
     - 0
     - 0
     - 8,359 um2, 55%
   * - ``map_engine_place``
     - ``map_engine``, first RTL
     - clock tree
     - -85.3
     - -16,402
     - 0.9
     - not routed
     - not routed
     - 4,764 um2, 64%
   * - ``map_engine_clock_tree``
     - ``map_engine``, SLVT tree
     - detailed route, views, GDS
     - -0.3
     - -0.6
     - -3.4
     - 0
     - 0
     - 5,038 um2, 64%
   * - ``map_engine_clock_tree``
     - ``map_engine``, port buffers
     - detailed route, views, GDS
     - -18.5 (sign-off -20.6)
     - -18.5 (sign-off -35.1)
     - 4.2 (sign-off 6.7)
     - 0
     - 0
     - 5,075 um2, 64%
   * - ``top_floorplan``
     - ``scan_converter`` (routed block views)
     - floorplan and power grid
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 74,774 um2, 69%
   * - ``top_place_estimates``
     - ``scan_converter`` (block estimates)
     - placement
     - 39.1
     - 0
     - 0.8
     - not routed
     - not routed
     - 69,119 um2, 64%
   * - ``top_place``
     - ``scan_converter`` (routed block views)
     - placement
     - 52.5
     - 0
     - 0.2
     - not routed
     - not routed
     - 75,001 um2, 70%
   * - ``top_clock``
     - ``scan_converter`` (routed block views)
     - clock tree
     - 1.3
     - 0
     - 4.2
     - not routed
     - not routed
     - 75,135 um2, 70%
   * - ``top_route``
     - ``scan_converter`` (routed block views, stand-in clock mux)
     - global route
     - -19.9
     - -148
     - -9.4
     - 4,890
     - 48,381 after one round
     - 75,274 um2, 70%
   * - ``top_route`` (synthesized top)
     - ``scan_converter`` (routed block views)
     - global route
     - -0.7
     - -0.7
     - 6.9
     - 4,462
     - 45,119 after one round
     - 75,198 um2, 70%
   * - ``map_engine_cfg_inputs``
     - ``map_engine``
     - detailed route, views, GDS
     - 2.1 (sign-off -0.3)
     - 0 (sign-off -0.3)
     - 4.3
     - 0
     - 0
     - 5,012 um2, 64%
   * - ``top_place_final_views``
     - ``scan_converter`` (routed block views of the same commit)
     - placement
     - 61.3
     - 0
     - 0.2
     - not routed
     - not routed
     - 74,922 um2, 69%
   * - ``map_engine_eco``
     - ``map_engine``, buffer flavours on late input paths
     - detailed route, ECO, views, GDS
     - 6.1 (sign-off 3.5)
     - 0 (sign-off 0)
     - 4.3 (sign-off 3.9)
     - 0
     - 0
     - 5,012 um2, 64%
   * - ``top_output_fifo`` run 1
     - ``scan_converter``, skid register, FIFO north of the pins
     - global route
     - -271.3
     - not recorded
     - -3.3
     - 7,279
     - not routed
     - not recorded
   * - ``top_output_fifo`` run 6
     - ``scan_converter``, gates joined to their regions
     - global route
     - -19.1
     - not recorded
     - 5.1
     - 0
     - not routed
     - not recorded
   * - ``top_output_fifo`` run 9
     - ``scan_converter``, port selects joined to the port
     - detailed route
     - 11.7 (global route)
     - 0
     - 4.0
     - 0
     - 2,433
     - not recorded
   * - ``top_output_fifo`` run 10
     - ``scan_converter``, FIFO spread over its box
     - detailed route, ECO, views, GDS
     - 8.0
     - 0
     - 6.2
     - 0
     - 0
     - 75,067 um2, 70%
   * - ``top_closing`` run 17
     - ``scan_converter``, modes, port buffers, clock gates resized
     - detailed route, ECO, views, GDS
     - 2.2
     - 0
     - 7.6
     - 0
     - 0
     - 75,143 um2, 70%
   * - ``top_signoff`` run 2
     - ``scan_converter``, the port's buffers in its region
     - detailed route, ECO, views, GDS
     - 8.8
     - 0
     - 7.8
     - 0
     - 0
     - not recorded
   * - ``top_signoff`` run 3
     - ``scan_converter``, 2 um M8 and M9 mesh, scan enable buffers in
       their regions
     - detailed route, ECO, views, GDS
     - 6.4 (sign-off 13.6)
     - 0
     - 7.5 (sign-off 7.2)
     - 0
     - 0
     - 75,120 um2, 70%
   * - ``top_power_grid``, resized blocks
     - ``plane_part`` 140.994 um and ``map_engine`` 68.958 um wide
     - detailed route, ECO, views, GDS (both blocks)
     - 11.8 and 1.8
     - 0
     - 11.6 and 6.0 (sign-off for ``plane_part`` +13.6 and +6.0)
     - 0
     - 0
     - 54.34% and 59.71%
   * - ``top_power_grid``, top on resized blocks
     - ``scan_converter``, four layouts
     - detailed route, ECO
     - -45.0 to -67.7 (``vox_ready`` to the voxel port flops)
     - not recorded
     - 4.8 to 8.4
     - 0
     - 0
     - not recorded
   * - ``top_signoff`` run 4
     - ``scan_converter``, 2 um M8 and M9 at 6 um, 16 um bumps, leaf clock
       buffers in their regions
     - detailed route, ECO, views, GDS
     - 6.2 (sign-off 13.6)
     - 0
     - 8.4 (sign-off 8.7)
     - 0
     - 0 at the router, 6 V6 markers at sign-off
     - 75,140 um2, 70%
   * - ``top_closing_run``, layout 5
     - ``scan_converter``, M7 pair every 5.12 um then 2.56 um, table M6
       straps 1 um wide
     - detailed route, ECO, views, GDS
     - -211.1 (seven hold buffers on ``vox_ready`` from bypass repair)
     - not recorded
     - 4.4
     - 1
     - 16 V6 markers at the table's edge
     - 75,069 um2, 70%
   * - ``top_closing_run``, layout 8
     - ``scan_converter``, hold repair over every mode, new cells join the
       region they stand in
     - detailed route, ECO, views, GDS
     - 1.7 (one corner a session: +18.6)
     - 0
     - 7.3 (one corner a session: +1.2)
     - 0
     - 24 M6 spacing faults at the partitions' west edges
     - not recorded
   * - ``top_closing_run``, layout 9
     - ``scan_converter``, M7 offset 2.73 um
     - detailed route, ECO, views, GDS
     - 1.6 (one corner a session: -6.9)
     - not recorded
     - 4.8 (one corner a session: +8.9)
     - 0
     - 0
     - not recorded
   * - ``top_closing_run``, layout 10
     - ``scan_converter``, tree wires bounded to 60 um
     - detailed route, ECO, views, GDS
     - 16.6 (one corner a session: +0.7)
     - not recorded
     - -38.0 (one corner a session: -29.0)
     - 0
     - 0
     - not recorded
   * - ``top_closing_run``, layout 12
     - ``scan_converter``, M7 offset 2.64 um, core M6 held 0.6 um off the
       partitions, hold swaps after the ECO
     - detailed route, ECO, hold swaps, views, GDS
     - 6.0 (one corner a session: +5.5)
     - 0
     - 4.2 (one corner a session: +1.1)
     - 1
     - 0
     - 75,285 um2, 70%
   * - ``top_closing_run``, closing run
     - every level from a clean checkout, commit f3c37c7
     - ``make signoff``: GDS, sign-off on each level, project checks
     - top 6.0 (sign-off 19.8); blocks sign-off 17.3 and 3.5
     - 0
     - top 4.2 (sign-off -2.96); blocks sign-off 5.6 and 3.9
     - 1
     - 0
     - 75,285 um2, 70%
   * - ``top_closing_run``, top run on e4f6a25
     - ``scan_converter``, hold stage with register flavours
     - ECO, hold swaps, views, GDS, sign-off of the top
     - stage 2.7 (sign-off 13.7)
     - 0
     - stage 2.9 (sign-off 1.2)
     - 1
     - 0
     - not recorded

   * - ``block_outlines``, layout 2
     - every level, blocks sized for their routed area, setup swaps in the
       top's hold stage
     - detailed route, ECO, swaps, views, GDS
     - stage 4.4 (sign-off 7.8)
     - 0
     - stage 4.3 (sign-off 4.2)
     - not recorded
     - not run
     - blocks 54.34% and 59.71%
   * - ``block_outlines``, layout 3
     - top: scan enable tree and port buffers kept
     - detailed route, ECO, swaps, views, GDS
     - stage 3.3 (sign-off -4.8)
     - not recorded
     - stage 4.9 (sign-off 4.7)
     - not recorded
     - not run
     - blocks 54.34% and 59.71%
   * - ``block_outlines``, layout 5
     - top: wires derated in the setup swaps, every input port buffered and
       kept (commit fe44012)
     - detailed route, ECO, swaps, views, GDS
     - stage 14.8 (sign-off 17.7)
     - not recorded
     - stage 5.2 (sign-off 6.5)
     - not recorded
     - see the closing run
     - blocks 54.34% and 59.71%
   * - ``release_1_0``, closing run
     - every level from a clean checkout, commit e27cdd6
     - ``make signoff``, then the partition's sign-off and the top's drop
       and levels on the same build
     - top stage 2.7 (sign-off 13.7); blocks sign-off 17.3 and 3.5
     - 0
     - top stage 2.9 (sign-off 1.2); blocks sign-off 5.6 and 3.9
     - 1
     - 0
     - not recorded
   * - ``top_clock_slew``, layout 10
     - ``scan_converter``, tree cells moved to their loads, long nets split,
       repeater bays (commit 2e7a0e3)
     - detailed route, ECO, swaps, views, GDS
     - 10.4
     - not recorded
     - 5.5
     - not recorded
     - sign-off stopped during DRC
     - not recorded
   * - ``top_clock_slew``, layout 12
     - every level, blocks sized for their routed area, the top's tree as
       in layout 10 with repeaters off the way and long-net buffers sized up
       (commit f001040)
     - detailed route, ECO, swaps, views, GDS
     - 29.8 (sign-off 35.9)
     - not recorded
     - 4.6 (sign-off 4.9)
     - not recorded
     - see the closing run of ff82157
     - blocks 54.34% and 59.71%
   * - ``block_outlines``, closing run of ff82157
     - every level from a clean checkout
     - ``make signoff``
     - sign-off: top 35.9, blocks 13.6 and 2.5
     - 0
     - sign-off: top 4.9, blocks 6.0 and 5.3
     - not recorded
     - top: 10 M4 spacing markers inside a partition
     - blocks 54.34% and 59.71%
   * - ``release_1_1``, closing run
     - every level from a clean checkout, commit 8911c61
     - ``make signoff``, status 0
     - sign-off: top 32.4, blocks 6.5 and 2.5
     - 0
     - sign-off: top 5.0, blocks 9.3 and 5.3
     - not recorded
     - 0
     - blocks 54.16% and 59.71%
   * - ``release_1_2``, ECO top
     - ``scan_converter``, status packet as a functional ECO on release
       1.1's routed top
     - ECO placement and incremental route, views, GDS
     - 23.7 (sign-off: 33.0)
     - 0
     - 6.0 (sign-off: 5.0)
     - not recorded
     - 0
     - 151 cells added, 11 removed
   * - ``release_2_0``, run 1
     - every level from RTL with spare groups on global placement
       positions, fill distance 20 um
     - top stopped after the hold swaps
     - top 10.6, blocks 12.4 and 6.0
     - 0
     - top -6.3 at FF (a synchronizer's SI after a swap to SL)
     - not recorded
     - 0
     - top 133 groups
   * - ``release_2_0``, run 2
     - groups on legal positions at the centre of each square's logic
     - GDS and views at every level
     - top 10.6, blocks 6.1 and 0.4 (sign-off map engine: -0.05)
     - 0
     - top 7.1, blocks 9.9 and 5.6
     - not recorded
     - 0
     - top reach 26.22 um
   * - ``release_2_0``, run 3
     - fill distance 16 um, tie nets named apart
     - top stopped at the check after the hold swaps, then GDS with the
       output port hold stage
     - top 27.3 (sign-off: 33.7), blocks 12.3 (14.2) and 2.4 (1.3)
     - 0
     - top -21.0 at ``pll_locked`` in bypass, then 7.1 (sign-off: 7.1),
       blocks 8.6 (8.4) and 4.2 (5.3)
     - top 6 edges after repair
     - 0
     - blocks 54.38% and 60.96%
   * - ``release_2_0``, run 4
     - clean ``make signoff`` on ee30383
     - status 2: SIGNOFF PASS at every level, utilization and clock slew
       checks failed
     - as run 3
     - 0
     - as run 3
     - as run 3
     - 0
     - map engine 60.96%, top clock slew 52.8 ps at TT
   * - ``release_2_0``, runs 5 to 7
     - map engine repair of failing paths only, ICGx5 gates, logic out of
       the bays, a leaf for the voxel port flops
     - GDS and views at every level, every project check passes in the
       working build
     - top 10.8, map engine 1.2 (sign-off: 0.002)
     - 0
     - top 3.8, map engine 5.0 (sign-off: 6.2)
     - not recorded
     - 0
     - blocks 54.38% and 60.37%
   * - ``release_2_0``, first closing run
     - every level from a clean checkout, commit f997be7
     - ``make signoff``, status 2: top fails port skew at SS (49.0 ps
       against 44.45 ps), every project check passes
     - sign-off: top 16.4, blocks 14.2 and 0.002
     - 0
     - sign-off: top 8.6, blocks 8.4 and 6.2
     - not recorded
     - 0
     - blocks 54.38% and 60.37%
   * - ``release_2_0``, rebuild of 2def0c9
     - every level with the first closing run's flow, for the forwarded
       clock check over every voxel port flop
     - GDS and views at every level; the check fails at SS (41.1 ps, the
       ``vox_ready`` registers)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - as the first closing run
   * - ``release_2_0``, closing run
     - every level from a clean checkout, commit 67ed671: the ``vox_ready``
       registers on a leaf of their own, spare top-up after the route
       stage's repair
     - ``make signoff``, status 0: SIGNOFF PASS at every level, every
       project check passes
     - sign-off: top 32.5, blocks 14.2 and 0.002
     - 0
     - sign-off: top 4.2, blocks 8.4 and 6.2
     - not recorded
     - 0
     - blocks 54.38% and 60.37%
