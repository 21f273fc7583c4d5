# Top level settings, by stage of the flow

set level scan_converter

# Block views
# The blocks' own views from their routed layouts are used as soon as they
# exist. Until then the top runs on estimates that block_views.tcl writes
# from the blocks' placed databases, with ideal clocks like the top's own
# placement.
set block_names {plane_part map_engine}
foreach name $block_names {
  set view_dir build/$name
  if {![file exists $view_dir/$name.lef]} { set view_dir build/scan_converter/estimates }
  read_lef $view_dir/$name.lef
  foreach corner $corners { read_liberty -corner $corner $view_dir/${name}_$corner.lib }
}
read_lef macros/imaging_pll.lef
foreach corner $corners {
  read_liberty -corner $corner macros/imaging_pll_[dict get {slow ss typical tt fast ff} $corner].lib
}

# Floorplan
# The outline is exactly 3:2 and lands on the site and row grid, with
# 405 um = 7500 sites of 0.054 um and 270 um = 1000 rows of 0.27 um.
set die_width 405.0
set die_height 270.0
set core_margin 1.08
set site_width 0.054
set row_height 0.27

# Partitions stand on a grid of 0.432 um in x (eight sites, nine M5
# tracks) so that their M5 pins land on the top's tracks, and on whole
# rows in y.
set block_x_grid 0.432
set partition_channel_limit 12.0
set north_strip_min 32.0
# The east strip is as wide as the rule that its cells stay within 30 um
# of the east pins allows: 28.4 um from the core edge, 29.5 um from the die
# edge once the partitions are on their grid. With the planned 25 um the
# combine and the output FIFO did not fit, and global routing overflowed
# around them.
set east_strip 28.4
set engine_gap 8.0
set block_halo 1.08
set pll_halo 5.0
set voxel_pin_span 30.0
set combine_height 60.0
set mouth_keepout 60.0
set combine_reach 30.0
set fifo_reach 80.0
set fifo_density 30
set port_flop_reach 10.0
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.376
set table_m5_width 0.504
set m6_width 0.288
set m6_pitch 9.6
# M7 lands on the partitions' M6 strap pins, which carry each partition's
# current along the strap to the nearest M7 crossing, so M7 is a pair every
# 2.56 um. Top signals use under 2% of M7's tracks.
set m7_width 0.544
set m7_pitch 2.56
# No M7 strap crosses the elevation table's west edge, where one got two V6
# arrays, a few nanometres apart, on each M6 strap that it met.
set m7_offset 2.64
# M8 and M9 carry nothing but power, so both are 2 um straps at the
# layers' 1 um spacing, a VDD and VSS pair every 6 um.
set m8_width 2.0
set m8_pitch 6.0
set m8_offset 1.0
set m9_width 2.0
set m9_pitch 6.0
set m9_offset 1.0
# Bumps of 16 um at 40 um per rail, the VSS bumps 20 um east and 20 um
# north of the VDD bumps. The columns sit so that each partition's middle
# lies 4 to 5 um from a VSS column and 15 um from a VDD column, and both
# rails keep a column within 16 um of the elevation table at the east edge
# (the specification's power grid section has the drop of each choice).
set feed_pitch 40.0
set pad_size 16.0
set pad_x0 11.0
set pad_y0 20.0
set pad_vss_dx 20.0
set pad_vss_dy 20.0
# The PLL's own stack keeps the 1.6 um straps that its pitches were drawn for.
set pll_strap_width 1.6

# Routing
# M8 and M9 carry only power.
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.60

# Spares
# The same groups as in the blocks. Each flop takes the core clock after
# the static mux, which every ungated register of the top shares. The clock
# trunk's corridor, the vertical channel between the partitions from the
# core's south edge up to the PLL's keep-out, stays clear of groups, with
# the root's region in it. Its box follows the partitions' places.
set spare_group {
  inv INVx2 2
  buf BUFx2 2
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
  xor2 XOR2x1 1
  xnor2 XNOR2x1 1
  dff DFFHQNx1 2
}
set spare_ties {tiehi TIEHIx1 tielo TIELOx1}
set spare_tied_high {buf nand2 aoi22 xnor2}
set spare_pitch 30.0
set spare_fill_distance 16.0
set spare_topup_distance 20.0
set spare_clock {pin u_clock_mux.u_cell Y}
set spare_regions_kept_clear {clock_root}
proc trunk_corridor {} {
  set block [ord::get_db_block]
  set west [[$block findInst u_plane0] getBBox]
  set east [[$block findInst u_plane1] getBBox]
  set pll [[$block findInst u_pll] getBBox]
  set core [$block getCoreArea]
  list [dbu_to_um [$west xMax]] [dbu_to_um [$core yMin]] [dbu_to_um [$east xMin]] \
    [expr {[dbu_to_um [$pll yMin]] - $::pll_halo}]
}

# Clock tree
# The same SLVT buffers as in the blocks, whose views already count their
# own trees, so that the top's share of each boundary path stays short.
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 30
set hold_margin 4

# New cells in the regions
# The regions cover the east strip, and the legalizer keeps every cell that
# belongs to no region out of them. Cells that the tree builder and the
# repairs add near the combine's and the port's registers would be moved out
# to the channels, as far as 80 um: a leaf buffer of the port's flops ended in
# the horizontal channel with 173 ps of slew at SS. So before each
# legalization, a standard cell of no region that stands in a region's box
# joins that region. Every top stage, and the ECO, legalizes through
# detailed_placement, which is wrapped here once for all of them.
proc join_regions_at_location {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed] || ![[$inst getMaster] isCore]} continue
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach entry $boxes {
      lassign $entry region x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $region addInst $inst
        incr joined
        break
      }
    }
  }
  puts "cells joined to the region they stand in: $joined"
}

if {[info commands ::detailed_placement] ne "" && [info commands ::unwrapped_detailed_placement] eq ""} {
  rename ::detailed_placement ::unwrapped_detailed_placement
  proc ::detailed_placement {args} {
    join_regions_at_location
    ::unwrapped_detailed_placement {*}$args
  }
}
