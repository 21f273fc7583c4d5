# Top level placement

source flow/lib/setup.tcl
source flow/scan_converter/setup.tcl
open_stage scan_converter 2_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook place

# First placement, then chains by location
global_placement -timing_driven -density $place_density
source flow/scan_converter/stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# The output FIFO's density limit steers global placement only. The
# legalizer counts it as lost room and would refuse the FIFO's cells, so it
# is removed before legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
detailed_placement

# Logic out of the repeater bays
# The vertical channel has no rows but the repeater bays, and no spare group
# may stand in them. Global placement once left the core reset's
# synchronizer, its bypass gate and two inverters over the channel, the
# legalizer put them in the upper bay, and they stood 59 um from the
# nearest group. After the first legalization, a cell of no region in a bay
# that is no buffer moves to the nearest point of another row, and the
# legalization that follows the spare groups places it there.
set block [ord::get_db_block]
set bay_boxes {}
set other_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[string match bay_row_* [$row getName]]} {
    lappend bay_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend other_rows [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isFixed] || [$inst getRegion] ne "NULL" || [$master getType] ne "CORE"} continue
  if {[regexp {^(BUF|HB|TAPCELL)} [$master getName]]} continue
  lassign [$inst getLocation] x y
  set inside 0
  foreach bay $bay_boxes {
    lassign $bay x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { set inside 1; break }
  }
  if {!$inside} continue
  set best {}
  set best_distance inf
  foreach row $other_rows {
    lassign $row x1 row_y x2
    set row_x [expr {min(max($x, $x1), $x2 - [$master getWidth])}]
    set distance [expr {hypot($row_x - $x, $row_y - $y)}]
    if {$distance < $best_distance} { set best_distance $distance; set best [list $row_x $row_y] }
  }
  $inst setLocation {*}$best
  incr moved
}
puts "cells moved out of the repeater bays: $moved"

# Spare groups beside the legal logic, then their own legalization
set spare_clear [list [trunk_corridor]]
source flow/lib/spares.tcl
detailed_placement
save_stage scan_converter 3_gplace 1

# Electrical repair
# Every port that switches gets a cell of its own at the pin. The static and
# test inputs are held by case analysis, under which repair passes their
# nets by, so they are released while repair gives them buffer trees. Their
# sign-off slew limit is that of every other pin.
unset_case_analysis [get_ports {scan_en scan_mode pll_bypass}]
buffer_ports

# buffer_ports leaves out ports whose loads it judges near enough, and once
# left s_axis_aresetn driving its synchronizers and their scan bypass gates
# directly, which sign-off fails. Any input port still without a buffer
# gets one here.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports} continue
  set net [get_nets -quiet -of_objects $port]
  if {![llength $net]} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 1 && [regexp {^input[0-9]+$} [get_full_name [get_cells -of_objects $loads]]]} continue
  set name [regsub -all {[^A-Za-z0-9]+} [get_full_name $port] _]
  insert_buffer -net $net -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name input_$name -net_name input_$name
  puts "port buffer added: [get_full_name $port]"
}

# The placer keeps cells of no region out of every region, and the voxel
# port's new buffers stood 90 um west of their pins, in the channel. They
# join the port's region.
set block [ord::get_db_block]
set port_region [$block findRegion voxel_port]
foreach bterm [$block getBTerms] {
  if {![string match vox_* [$bterm getName]] || [$bterm getName] eq "vox_clk"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getRegion] eq "NULL" && [regexp {^BUF} [[$inst getMaster] getName]]} { $port_region addInst $inst }
  }
}
estimate_parasitics -placement
repair_design -slew_margin 20

# The buffers of the scan enable tree belong to no region, so the placer
# kept them out of the regions, and the branches into the combine ran in
# from outside at 337 ps of slew at sign-off. A buffer whose loads are all
# scan enable pins, or buffers already taken, in one region joins that
# region, from the leaves of the tree up.
set block [ord::get_db_block]
set taken {}
set joined 1
while {$joined} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set regions {}
    set tree 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "SE" && [lsearch -exact $taken [$load getName]] < 0} { set tree 0; break }
      set region [$load getRegion]
      lappend regions [expr {$region eq "NULL" ? "none" : [$region getName]}]
    }
    set regions [lsort -unique $regions]
    if {$tree && [llength $regions] == 1 && $regions ne "none"} {
      [$block findRegion $regions] addInst $inst
      lappend taken [$inst getName]
      incr joined
    }
  }
}
puts "scan enable buffers joined to their loads' region: [llength $taken]"

# Setup repair removed the input buffer of s_axis_aresetn in one layout,
# which sign-off fails (a port meets logic with no buffer between), so the
# port buffers are kept from here on, at the size that repair_design chose.
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^input(_[A-Za-z0-9_]+)?[0-9]+$} [$inst getName]]} { lappend port_buffers $inst }
  }
}
foreach inst $port_buffers { $inst setDoNotTouch 1 }
puts "input port buffers kept: [llength $port_buffers]"
detailed_placement
read_constraints scan_converter

# Timing repair
# Setup at the slow corner, hold at both. The clocks are still ideal, so
# hold repair here covers only the SRAM inputs and the scan links.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
set reports build/scan_converter
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} > $reports/3_place.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/3_place.hold.rpt

set stage 3_place
source flow/scan_converter/boundary.tcl
save_stage scan_converter 3_place 1
