# Top level clock tree

source flow/lib/setup.tcl
source flow/scan_converter/setup.tcl
open_stage scan_converter 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook clock

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -max_skew $clock_max_skew

# Forwarded clock
# The RTL drives vox_clk from the root of the core tree, which is 300 um
# from the east edge. The port moves to the leaf net of the voxel port
# flops, through one buffer placed among those flops, so that it follows
# their clock arrival at every corner.
set block [ord::get_db_block]
set port [$block findBTerm vox_clk]
set port_flop ""
foreach inst [$block getInsts] {
  if {[string match {u_voxel_port.vox_valid*} [$inst getName]]} { set port_flop $inst }
}
if {$port_flop eq ""} { error "no voxel port flop for vox_clk to follow" }
set leaf [[$port_flop findITerm CLK] getNet]
set root_net [$port getNet]
$port disconnect
# The port's own net keeps the port's name in the netlist and parasitics.
$root_net rename clk_core_root
set forwarded [odb::dbNet_create $block vox_clk]
$forwarded setSigType CLOCK
$port connect $forwarded
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $forward_buffer] vox_clk_buffer]
[$buffer findITerm A] connect $leaf
[$buffer findITerm Y] connect $forwarded
lassign [$port_flop getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
global_connect
detailed_placement

# Port budgets follow the built tree
set ::clock_tree_built 1
read_constraints scan_converter
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
set reports build/scan_converter
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} > $reports/4_cts.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/4_cts.hold.rpt

# Clock arrival at the blocks and the forwarded clock against its flops
foreach scene {slow fast} {
  foreach pin [concat [get_pins {u_map/clk u_plane*/clk}] [get_ports vox_clk] [get_pins -of_objects [get_cells [$port_flop getName]] -filter "name == CLK"]] {
    puts "clock arrival at [get_full_name $pin], $scene"
    report_arrival -scene $scene $pin
  }
}
set stage 4_cts
source flow/scan_converter/boundary.tcl
save_stage scan_converter 4_cts 1
