# Timing ECO on the routed database of a level, on its extracted parasitics

source flow/lib/setup.tcl
source flow/$::env(LEVEL)/setup.tcl
read_db build/$level/5_route.odb
set ::clock_tree_built 1
read_constraints $level
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef build/$level/5_route.spef
run_hook eco

# Setup aim
# Our extraction read the map engine's worst input path 2.4 ps better than
# sign-off's own, so the ECO aims 6 ps above zero.
set setup_margin 6
report_worst_slack -max
report_worst_slack -min
if {[sta::worst_slack -max] >= $setup_margin} {
  puts "setup slack meets the margin of $setup_margin ps, routed database kept"
  file copy -force build/$level/5_route.odb build/$level/6_eco.odb
  file copy -force build/$level/5_route.def build/$level/6_eco.def
  file copy -force build/$level/5_route.spef build/$level/6_eco.spef
  # A copy keeps its source's date, which would leave it older than the
  # stage's stamp and redo the stage on every call.
  foreach name {6_eco.odb 6_eco.def 6_eco.spef} { file mtime build/$level/$name [clock seconds] }
  exit
}

# Threshold flavours of one cell share its outline and pins, so a swap
# between them keeps every wire as routed.
proc footprint {master} {
  regsub {_(R|L|SL)$} $master {} base
  return $base
}

# Cells as routed
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    dict set states [$inst getName] [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] $nets]
  }
  return $states
}

# Faster flavours for the buffers on late paths
# Setup repair does not touch the hold buffers in front of the port
# registers, so each buffer on a path under the margin takes the first faster
# flavour that lifts the path to the margin, or the fastest that keeps hold
# at every end above its own margin.
proc swap_late_buffers {setup_margin hold_margin} {
  set hold_floor [expr {min($hold_margin, [sta::worst_slack -min])}]
  set flavours {R L SL}
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
    set endpoint [get_property $path_end endpoint]
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {![llength $cell] || ![get_property $cell is_buffer] || [get_property [get_property $point pin] direction] ne "output"} continue
      if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
      if {![regexp {^(.*)_(R|L|SL)$} [get_property $cell ref_name] -> base flavour]} continue
      set best [get_property $cell ref_name]
      foreach faster [lrange $flavours [expr {[lsearch $flavours $flavour] + 1}] end] {
        replace_cell $cell ${base}_$faster
        if {[sta::worst_slack -min] < $hold_floor} break
        set best ${base}_$faster
        if {[get_property $endpoint slack_max] >= $setup_margin} break
      }
      replace_cell $cell $best
      if {$best ne "${base}_$flavour"} { incr swapped }
      if {[get_property $endpoint slack_max] >= $setup_margin} break
    }
  }
  puts "buffers swapped to a faster flavour: $swapped"
}

# Repair
remove_fillers
set routed [cell_states]
global_route -start_incremental
swap_late_buffers $setup_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin

# Hold is repaired only where an end misses its margin, because the repair
# otherwise pads hundreds of ends that meet hold narrowly.
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

# Only new, resized and moved cells are legalized. Every other cell is
# locked around the placement, so that its wires stay valid.
set block [ord::get_db_block]
set repaired [cell_states]
set locked {}
dict for {name state} $repaired {
  if {[dict exists $routed $name] && [lrange [dict get $routed $name] 0 2] eq [lrange $state 0 2] && [lindex $state 3] eq "PLACED"} {
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Nets whose pins changed, moved or lost a cell
set touched {}
set changed 0
set removed 0
set placed [cell_states]
dict for {name state} $placed {
  if {![dict exists $routed $name] || [lrange [dict get $routed $name] 0 2] ne [lrange $state 0 2]} {
    lappend touched {*}[lindex $state 4]
    incr changed
  }
}
dict for {name state} $routed {
  if {![dict exists $placed $name]} {
    lappend touched {*}[lindex $state 4]
    incr removed
  }
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: $changed cells new, resized or moved, $removed removed, $rerouted nets to route again"

# Route again, then fill
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc build/$level/6_eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
filler_placement $fill_cells
global_connect
check_placement
save_stage $level 6_eco 1

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$level/6_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} > build/$level/6_eco.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > build/$level/6_eco.hold.rpt
