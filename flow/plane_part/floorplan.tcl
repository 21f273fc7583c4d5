# Plane partition floorplan

source flow/lib/setup.tcl
source flow/plane_part/setup.tcl
read_verilog build/plane_part/1_synth.v
link_design plane_part
read_constraints plane_part
source flow/scan/swap.tcl

# Macros by role
set block [ord::get_db_block]
set banks [lsort -dictionary [instances_of fakeram_256x64]]
set tables [lsort -dictionary [instances_of fakeram7_128x64]]
if {[llength $banks] != 8 || [llength $tables] != 2} {
  error "expected eight sample banks and two kernel tables, found [llength $banks] and [llength $tables]"
}
set range_table [lsearch -inline -glob $tables *range*]
if {$range_table eq ""} { set range_table [lindex $tables 0] }
set azimuth_table [lsearch -inline -exact -not $tables $range_table]
set bank_width [dbu_to_um [[[$block findInst [lindex $banks 0]] getMaster] getWidth]]
set bank_height [dbu_to_um [[[$block findInst [lindex $banks 0]] getMaster] getHeight]]
set table_height [dbu_to_um [[[$block findInst $range_table] getMaster] getHeight]]

# Core size
# The height is set by an inner column of two banks and a kernel table with
# their keep-outs, plus a band of rows above it that joins the pin corners to
# the datapath. The width then follows from the target utilization, counted
# on the netlist after the scan swap.
set row_height 0.27
set site_width 0.054
set column_height [expr {2 * $bank_height + $table_height + 2 * $macro_keepout}]
set core_height [expr {ceil(($column_height + 3.0) / $row_height) * $row_height}]
set needed_area [expr {[design_area] * $routed_growth / $target_utilization}]
set core_width [expr {ceil($needed_area / $core_height / $site_width) * $site_width}]
set core_left $core_margin

# SRAM pins clear of the M5 straps
# Each SRAM's signal pins stand on its pin edge and its M4 supply pins begin
# 48 nm inside it. Where an M5 strap crosses the supply pins within 0.1 um
# of that edge, its VIA45 lands beside the signal wires' ends: with a strap
# over an east bank's pin edge, 10 pads stood 30 nm from wire ends, against
# the kit's 40 nm (M4.S.2). The west columns stand at fixed places from the
# core's edge, but the east columns follow its width, so the core grows a
# site at a time until no strap over an east column's supply pins begins
# within 0.1 um of the pin edge. The strap centres lie at the offset from
# the core's edge and every pitch, VSS one width and spacing east of VDD.
proc east_pins_clear {core_width} {
  set core_right [expr {$::core_left + $core_width}]
  set outer [expr {$core_right - $::bank_width}]
  set inner [expr {$outer - $::macro_channel - $::bank_width}]
  foreach edge [list $outer $inner] {
    set first [expr {int(floor(($edge - $::core_left - $::m5_offset) / $::m5_pitch)) - 1}]
    for {set k $first} {$k <= $first + 2} {incr k} {
      foreach shift [list 0.0 [expr {$::m5_width + $::m5_spacing}]] {
        set centre [expr {$::core_left + $::m5_offset + $k * $::m5_pitch + $shift}]
        set a [expr {$centre - $::m5_width / 2}]
        set b [expr {$centre + $::m5_width / 2}]
        if {$b > $edge + 0.048 && $a < $edge + 0.1} { return 0 }
      }
    }
  }
  return 1
}
set grown 0
while {![east_pins_clear $core_width]} {
  set core_width [expr {$core_width + $site_width}]
  incr grown
}
puts [format "core width %.3f um, grown by %d sites to keep the east SRAMs' pins clear of the M5 straps" $core_width $grown]
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Macro columns
# Two columns on each side, pins facing the datapath in the middle. The west
# columns are mirrored so that their pins, on the master's left edge, face
# east. The outer columns' pins reach the datapath over the inner columns on
# M5 and M6, through the channel between the columns.
set outer_west $core_left
set inner_west [expr {$outer_west + $bank_width + $macro_channel}]
set outer_east [expr {$core_right - $bank_width}]
set inner_east [expr {$outer_east - $macro_channel - $bank_width}]
set upper_bank [expr {$core_bottom + $bank_height + $macro_keepout}]
set table_row [expr {$upper_bank + $bank_height + $macro_keepout}]
set placements [list \
  [lindex $banks 0] $outer_west $core_bottom MY \
  [lindex $banks 1] $outer_west $upper_bank MY \
  [lindex $banks 2] $inner_west $core_bottom MY \
  [lindex $banks 3] $inner_west $upper_bank MY \
  $range_table $inner_west $table_row MY \
  [lindex $banks 4] $inner_east $core_bottom R0 \
  [lindex $banks 5] $inner_east $upper_bank R0 \
  $azimuth_table $inner_east $table_row R0 \
  [lindex $banks 6] $outer_east $core_bottom R0 \
  [lindex $banks 7] $outer_east $upper_bank R0]
foreach {name x y orientation} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Keep-outs and channels
# The channels carry the outer columns' pin escapes only. Row pieces under
# 14 um, as there and between stacked macros, would get no tap, so they go.
cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout -row_min_width 14
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/plane_part/power.tcl

# Pins on the north edge
# Window and fill inputs take the west half and partial sums the east half,
# so that in the top's mirrored north row every pin still faces the middle
# channel. The clock sits at the centre, between the two.
set middle [expr {($core_left + $core_right) / 2}]
set die_top [expr {$core_top + $core_margin}]
place_pin -pin_name clk -layer $pin_layer -location [list $middle $die_top] -force_to_die_boundary
set west_pins [get_ports {rst_n scan_en scan_in* win_* fill_*}]
set east_pins [get_ports {psum_* scan_out*}]
set_io_pin_constraint -pin_names $west_pins -region top:[expr {$core_left + 2}]-[expr {$middle - 2}]
set_io_pin_constraint -pin_names $east_pins -region top:[expr {$middle + 2}]-[expr {$core_right - 2}]
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

report_design_area
run_hook floorplan
save_stage plane_part 2_floorplan 1
