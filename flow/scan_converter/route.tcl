# Top level global route and repair

source flow/lib/setup.tcl
source flow/scan_converter/setup.tcl
open_stage scan_converter 4_cts
set ::clock_tree_built 1
read_constraints scan_converter
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook route

# Scan enable tree
# The routed repair times func, where scan_en is a constant, so it never sees
# the slew of the scan enable tree. Hold repair in a later stage once took a
# BUFx8 of the tree down to BUFx2 with 41 scan enable loads, 349 ps at SS
# against the 320 ps limit. The tree's buffers keep the size that the
# placement's repair gave them.
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set scan_enable_buffers 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr scan_enable_buffers
    lappend nets [[$inst findITerm Y] getNet]
  }
}
puts "scan enable tree buffers kept: $scan_enable_buffers"

global_route -verbose -allow_congestion -congestion_report_file build/scan_converter/5_1_grt.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
# Spare groups for logic that the repair placed far from every group
set spare_topup 1
set spare_clear [list [trunk_corridor]]
source flow/lib/spares.tcl
set spare_topup 0
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} > build/scan_converter/5_1_grt.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > build/scan_converter/5_1_grt.hold.rpt
set stage 5_1_grt
source flow/scan_converter/boundary.tcl
save_stage scan_converter 5_1_grt
