# Top level floorplan

source flow/lib/setup.tcl
source flow/scan_converter/setup.tcl
read_verilog build/scan_converter/1_synth.v
link_design scan_converter
read_constraints scan_converter
source flow/scan/swap.tcl

proc grid_floor {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc grid_ceil {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [dbu_to_um [$master getWidth]] [dbu_to_um [$master getHeight]]
}

# Outline
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Macros by role
set partitions [lsort -dictionary [instances_of plane_part]]
set engine [instances_of map_engine]
set table [instances_of fakeram7_128x64]
set pll [instances_of imaging_pll]
if {[llength $partitions] != 4 || [llength $engine] != 1 || [llength $table] != 1 || [llength $pll] != 1} {
  error "expected four partitions, one map engine, one elevation table and one PLL"
}
lassign [master_size [lindex $partitions 0]] partition_width partition_height
lassign [master_size $engine] engine_width engine_height
lassign [master_size $table] table_width table_height
lassign [master_size $pll] pll_width pll_height

# Partition block
# The block sits against the core's south edge and leaves the east strip
# free. The horizontal channel takes what the north strip leaves of the
# outline, on whole rows and at most the channel limit. With 113.13 um
# partitions that is 270 - 32 - 1.08 - 2 * 113.13 = 10.66 um, so 10.53 um
# (39 rows), and the north strip comes out at 32.13 um.
set east_x [grid_floor [expr {$core_right - $east_strip - $partition_width}] $block_x_grid]
set west_x [grid_ceil [expr {$east_x - $partition_channel_limit - $partition_width}] $block_x_grid]
set vertical_channel [expr {$east_x - $west_x - $partition_width}]
set room [expr {$die_height - $north_strip_min - $core_bottom - 2 * $partition_height}]
set horizontal_channel [grid_floor [expr {min($room, $partition_channel_limit)}] $row_height]
set south_y $core_bottom
set north_y [expr {$south_y + $partition_height + $horizontal_channel}]
set north_strip [expr {$die_height - $north_y - $partition_height}]
if {$horizontal_channel <= 0 || $north_strip < $north_strip_min} {
  error "partitions of $partition_width x $partition_height do not fit the outline"
}
puts [format "channels %.3f um vertical, %.3f um horizontal, north strip %.3f um" \
  $vertical_channel $horizontal_channel $north_strip]

# South row as drawn, north row mirrored about the x axis, so that every
# partition's pin edge faces the horizontal channel.
set placements [list \
  [lindex $partitions 0] $west_x $south_y R0 \
  [lindex $partitions 1] $east_x $south_y R0 \
  [lindex $partitions 2] $west_x $north_y MX \
  [lindex $partitions 3] $east_x $north_y MX]

# Map engine
# Its window pins sit at the middle of its east edge, so the engine is
# centred on the horizontal channel and feeds its west end. The y grid of
# 2.16 um keeps its M4 pins on the top's M4 tracks and on whole rows.
set channel_middle [expr {$south_y + $partition_height + $horizontal_channel / 2}]
set engine_x [grid_floor [expr {$west_x - $engine_gap - $engine_width}] $block_x_grid]
set engine_y [grid_floor [expr {$channel_middle - $engine_height / 2}] 2.16]
# No M7 strap may cross the engine's west or east edge: there the engine's
# grid and the core's each put a V6 array on the strap, a few nanometres
# apart, and the kit's cut spacing fails (38 markers at the east edge of a
# 68.958 um engine whose edge lay 6 nm inside a strap). The engine steps
# west on its grid until both edges lie at least 0.1 um clear of the M7
# straps, which start every half pitch from the core's origin plus the
# offset.
proc in_m7_gap {x} {
  set half [expr {$::m7_pitch / 2}]
  set phase [expr {fmod($x - $::core_left - $::m7_offset + 100 * $half, $half)}]
  expr {$phase >= $::m7_width + 0.1 && $phase <= $half - 0.1}
}
while {!([in_m7_gap $engine_x] && [in_m7_gap [expr {$engine_x + $engine_width}]])} {
  set engine_x [expr {$engine_x - $block_x_grid}]
  if {$engine_x < $core_left} break
}
if {$engine_x < $core_left} { error "a map engine of $engine_width um does not fit the west strip" }
puts [format "map engine at x %.3f um, its edges clear of the M7 straps" $engine_x]
lappend placements $engine $engine_x $engine_y R0

# Elevation table
# Flush with the core's east edge, pins facing west into the combine, with
# its top at the south partitions' top so that the strip beside the
# channel's east mouth stays free for the combine.
set table_x [grid_floor [expr {$core_right - $table_width}] $site_width]
set table_y [grid_floor [expr {$south_y + $partition_height - $table_height}] 2.16]
lappend placements $table $table_x $table_y R0

# PLL
# Against the north core edge above the vertical channel, pins facing south
# toward the clock root.
set pll_x [grid_floor [expr {$west_x + $partition_width + $vertical_channel / 2 - $pll_width / 2}] $block_x_grid]
set pll_y [expr {$core_bottom + [grid_floor [expr {$core_top - $pll_height - $core_bottom}] $row_height]}]
lappend placements $pll $pll_x $pll_y R0

foreach {name x y orientation} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Keep-outs
# The PLL's 5 um keep-out is its own halo, wider than the 1.08 um that the
# other macros get.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($pll_halo * $dbu)}]
odb::dbBox_create [[ord::get_db_block] findInst $pll] $halo $halo $halo $halo
set pll_keepout [list [expr {$pll_x - $pll_halo}] [expr {$pll_y - $pll_halo}] \
  [expr {$pll_x + $pll_width + $pll_halo}] $core_top]
create_blockage -region $pll_keepout

# The combine's gates would otherwise spill from the east strip into the
# east end of the horizontal channel, where the partial sums turn into the
# strip, and the wires between them and the strip overflow the channel's
# mouth. A blockage keeps every cell out of the last 60 um of the channel.
set mouth [list [expr {$east_x + $partition_width - $mouth_keepout}] [expr {$south_y + $partition_height}] \
  [expr {$east_x + $partition_width}] $north_y]
create_blockage -region $mouth

# Rows and taps
# Row pieces under 14 um, as in the vertical channel, would get no tap and
# go.
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo -row_min_width 14
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# No cell may stand under the channel mouth's blockage, taps included. Its
# rows stay empty, so they need none.
lassign [lmap value $mouth { expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])} }] mouth_x1 mouth_y1 mouth_x2 mouth_y2
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  set box [$inst getBBox]
  if {[$box xMax] > $mouth_x1 && [$box xMin] < $mouth_x2 && [$box yMax] > $mouth_y1 && [$box yMin] < $mouth_y2} {
    odb::dbInst_destroy $inst
  }
}

# Repeater bays
# The vertical channel is too narrow for rows with taps, so cut_rows
# removes them, and the clock tree's trunk from the root at the PLL to the
# block's middle, 128 um, had no place for a repeater: with one load it
# read 57.6 ps of slew at TT against the 50 ps target. Four rows at the
# middle of each half of the channel, with a tap at each end, give the
# clock script a place for repeaters there.
set bay_rows 4
set bay_left [expr {$west_x + $partition_width + $block_halo}]
set bay_right [expr {$east_x - $block_halo}]
set bay_sites [expr {int(floor(($bay_right - $bay_left) / $site_width + 1e-6))}]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_site [[lindex [$block getRows] 0] getSite]
set tap_master [[ord::get_db] findMaster $tap_cell]
set bays 0
foreach middle [list [expr {$south_y + $partition_height / 2}] [expr {$north_y + $partition_height / 2}]] {
  set first [expr {int(round(($middle - $core_bottom) / $row_height)) - $bay_rows / 2}]
  for {set index $first} {$index < $first + $bay_rows} {incr index} {
    set y [expr {round(($core_bottom + $index * $row_height) * $dbu)}]
    set orient ""
    foreach row [$block getRows] {
      if {[lindex [$row getOrigin] 1] == $y} { set orient [$row getOrient]; break }
    }
    if {$orient eq ""} { error "no row at [dbu_to_um $y] um to copy for a repeater bay" }
    set x [expr {round($bay_left * $dbu)}]
    odb::dbRow_create $block bay_row_$bays $row_site $x $y $orient HORIZONTAL $bay_sites [expr {round($site_width * $dbu)}]
    foreach {side tap_x} [list west $x east [expr {$x + round(($bay_sites * $site_width) * $dbu) - [$tap_master getWidth]}]] {
      set tap [odb::dbInst_create $block $tap_master bay_tap_${bays}_$side]
      $tap setOrient $orient
      $tap setLocation $tap_x $y
      $tap setPlacementStatus "FIRM"
    }
    incr bays
  }
}
puts [format "repeater bays: %d rows of %.2f um in the vertical channel" $bays [expr {$bay_sites * $site_width}]]

source flow/scan_converter/power.tcl

# Pins
# Stream on the west edge and the voxel port on the east edge, level with
# the channel's east mouth where the combine and output FIFO sit. The
# reference clock and lock enter on the north edge just west of the PLL's
# keep-out, and the static and test pins on the south edge of the west
# strip.
set_io_pin_constraint -pin_names [get_ports {s_axis_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {vox_*}] -region right:[expr {$north_y - 5}]-[expr {$north_y + $voxel_pin_span}]
set_io_pin_constraint -pin_names [get_ports {ref_clk pll_locked}] \
  -region top:[expr {$pll_x - $pll_halo - 16}]-[expr {$pll_x - $pll_halo - 2}]

# The partitions' chains, bits 6 and up, reach the partitions through the
# vertical channel, so their pins sit on the south edge below it.
set partition_scan {}
set west_scan {}
for {set bit 0} {$bit < [llength [get_ports scan_in*]]} {incr bit} {
  if {$bit >= 6} { set group partition_scan } else { set group west_scan }
  lappend $group "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_io_pin_constraint -pin_names [get_ports $partition_scan] \
  -region bottom:[expr {$west_x + $partition_width + 1}]-[expr {$east_x - 1}]
set_io_pin_constraint -pin_names [get_ports [concat {rst_n pll_bypass scan_mode scan_en status_error} $west_scan]] \
  -region bottom:[expr {$core_left + 4}]-[expr {$engine_x + $engine_width}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Placement regions
# The clock switch and the static mux form the root of the core tree. They
# sit just south of the PLL's keep-out, above the vertical channel where
# the trunk starts. The voxel port's flops, its skid register and the credit
# flop stay beside their pins, so that the logic from vox_ready to them is
# local. The combine stands in the east strip from 30 um below the elevation
# table's foot up to 60 um above the horizontal channel. The output FIFO's
# register file and pointers take the north strip's east end, since only
# full-cycle paths join them to the combine and the port.
set block [ord::get_db_block]
set pin_ys {}
foreach port [get_ports {vox_*}] {
  lappend pin_ys [dbu_to_um [[[$block findBTerm [get_full_name $port]] getBBox] yMin]]
}
set root_box [list [expr {$west_x + $partition_width}] [expr {$north_y + $partition_height + $block_halo}] \
  $east_x [expr {$pll_y - $pll_halo}]]
set port_box [list [expr {$core_right - $port_flop_reach}] [expr {[tcl::mathfunc::min {*}$pin_ys] - $port_flop_reach}] \
  $core_right [expr {[tcl::mathfunc::max {*}$pin_ys] + $port_flop_reach}]]
set east_box [list [expr {$east_x + $partition_width + $block_halo}] [expr {$table_y - $combine_reach}] \
  $core_right [expr {$north_y + $combine_height}]]
set fifo_box [list [expr {$east_x + $partition_width - $fifo_reach}] [expr {$north_y + $partition_height + $block_halo}] \
  $core_right $core_top]

# The FIFO's register file, with its broadcast write data and its 46-way
# read multiplexer, needs more wire than its cells' area suggests. At the
# placer's density of 60% it piled up against the east strip, and the
# detailed route left 2,400 violations in that corner. A density limit
# spreads it over the whole box.
create_blockage -region $fifo_box -max_density $fifo_density

# The legalizer gives each site to one region, so the combine's region takes
# the east strip around the port's box, not over it.
lassign $east_box east_x1 east_y1 east_x2 east_y2
lassign $port_box port_x1 port_y1 port_x2 port_y2
set combine_boxes [list \
  [list $east_x1 $east_y1 $east_x2 $port_y1] \
  [list $east_x1 $port_y1 $port_x1 $port_y2] \
  [list $east_x1 $port_y2 $east_x2 $east_y2]]

foreach {region_name boxes patterns} [list \
    clock_root [list $root_box] {u_clock_switch.* u_clock_mux.*} \
    voxel_port [list $port_box] {u_voxel_port.vox_* u_voxel_port.skid* u_voxel_port.credit_return*} \
    output_fifo [list $fifo_box] {u_voxel_port.entry* u_voxel_port.write_* u_voxel_port.read_*} \
    voxel_side $combine_boxes {u_voxel_port.* u_combine.*}] {
  set region [odb::dbRegion_create $block $region_name]
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { $region addInst $inst; incr members; break }
    }
  }
  puts "region $region_name: $members cells"
}

# Gates of the regions
# Synthesis names gates without their module, so the patterns above catch
# only registers and clock gates. The placer keeps other cells out of a
# region, and a region's own gates would then be pushed out into the channel
# and the strip's ends, far from their registers. A gate joins a region when
# every register in its fan-out cone lies in that region and its fan-in cone
# holds one of them or no register at all. Ports, macros and blocks count as
# no register. A gate that none of the regions claims so joins the region of
# its fan-in cone, if that is one region alone. The port's selects, fed from
# the port's flops and the FIFO's head, then join the port, while the FIFO's
# read multiplexer, fed from the FIFO alone, stays in the FIFO's region and
# sends only its 26 outputs to the port.
proc is_register {inst} {
  regexp {^(DFF|SDF|ASYNC_DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]
}

proc cone_regions {inst direction} {
  global cone_memo
  set key "$direction [$inst getId]"
  if {[info exists cone_memo($key)]} { return $cone_memo($key) }
  set cone_memo($key) {}
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {($direction eq "out") != [$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ($direction eq "out") == [$other isOutputSignal]} continue
      if {[[$neighbour getMaster] isBlock]} continue
      if {[is_register $neighbour]} {
        set region [$neighbour getRegion]
        lappend found [expr {$region eq "NULL" ? "none" : [$region getName]}]
      } else {
        lappend found {*}[cone_regions $neighbour $direction]
      }
    }
  }
  set cone_memo($key) [lsort -unique $found]
  return $cone_memo($key)
}

set joined [dict create]
foreach inst [$block getInsts] {
  if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || [is_register $inst]} continue
  set regions [cone_regions $inst out]
  set sources [cone_regions $inst in]
  if {[llength $regions] == 1 && $regions ne "none" && ([llength $sources] == 0 || $regions in $sources)} {
    [$block findRegion $regions] addInst $inst
    dict incr joined $regions
  } elseif {[llength $sources] == 1 && $sources ne "none"} {
    [$block findRegion $sources] addInst $inst
    dict incr joined $sources
  }
}
dict for {region_name count} $joined { puts "region $region_name: $count gates joined" }

report_design_area
run_hook floorplan
save_stage scan_converter 2_floorplan 1
