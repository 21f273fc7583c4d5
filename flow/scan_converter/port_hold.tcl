# Hold at the top's output ports, each mode timed at FF alone
#
# The mode stages repair hold with every mode and both corners loaded, and
# there pll_locked read no hold miss in bypass. At FF alone, as sign-off
# times it, it missed by 21 ps on the first layout with spares: in bypass
# its reference is the mean arrival of clk_ref over the core tree, 96 ps
# after its own register's clock on the reference tree. An output port whose
# hold is under the aim here gets buffers ahead of its port buffer, one at a
# time, while its setup slack at SS keeps room for them, and the touched
# nets are routed again.

source flow/lib/setup.tcl
source flow/scan_converter/setup.tcl
set database build/scan_converter/6_eco.odb
read_db $database
read_spef build/scan_converter/6_eco.spef
set ::clock_tree_built 1
set modes {func bypass shift}
set hold_aim 9.0
set setup_floor 3.0
set buffer_cell BUFx2_ASAP7_75t_R
# A BUFx2 of the regular flavour costs about 30 ps at SS on a short net.
set setup_cost 30.0
set most_buffers 6

# Setup slack at SS of each cell, as the hold stage wrote it
set spare [dict create]
set channel [open build/scan_converter/6_eco.setup_slack.tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name value
  dict set spare $name $value
}
close $channel

set block [ord::get_db_block]
set_parasitics
global_route -start_incremental
set added {}
foreach mode $modes {
  read_constraints scan_converter $mode
  set_propagated_clock [all_clocks]
  foreach path [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 50 -endpoint_path_count 1 -slack_max $hold_aim] {
    set port [get_property $path endpoint]
    set port_name [get_full_name $port]
    set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set port_buffer [get_cells -of_objects $driver]
    set buffer_name [get_full_name $port_buffer]
    if {![regexp {^BUF} [get_property $port_buffer ref_name]]} continue
    set count 0
    while {[get_property $port slack_min] < $hold_aim && $count < $most_buffers} {
      if {![dict exists $spare $buffer_name] || [dict get $spare $buffer_name] - $setup_cost * ($count + 1) < $setup_floor} break
      set input [get_pins $buffer_name/A]
      set name port_hold_[regsub -all {[^A-Za-z0-9]+} $port_name _]_$count
      insert_buffer -net [get_nets -of_objects $input] -load_pins [list $input] -buffer_cell $buffer_cell \
        -buffer_name $name -net_name ${name}_net
      incr count
    }
    if {$count} {
      lappend added $port_name $count
      puts [format "port hold %s %s: %d buffers, hold now %.2f ps" $mode $port_name $count [get_property $port slack_min]]
    }
  }
}
if {![llength $added]} {
  puts "port hold: every output port meets the aim of $hold_aim ps, routed database kept"
  exit
}

# Only the new buffers are legalized, and the nets at their pins routed again.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[string match port_hold_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
foreach inst [$block getInsts] {
  if {![string match port_hold_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc build/scan_converter/6_port_hold_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
filler_placement $fill_cells
global_connect
check_placement
write_db $database
write_def build/scan_converter/6_eco.def

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/scan_converter/6_eco.spef
foreach {port count} $added { puts "port hold: $port takes $count buffers" }
