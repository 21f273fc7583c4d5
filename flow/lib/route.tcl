# Routing of a level, with repair on global routes and parasitics at the end

open_stage $level 4_cts
set ::clock_tree_built 1
read_constraints $level
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook route

# Global route and repair
global_route -verbose -congestion_report_file build/$level/5_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup {*}$route_setup_repair
repair_timing -hold -hold_margin $hold_margin
# Spare groups for logic that the repair placed far from every group
set spare_topup 1
source flow/lib/spares.tcl
set spare_topup 0
detailed_placement
global_route -end_incremental
report_worst_slack -max
report_worst_slack -min
save_stage $level 5_1_grt

# Detailed route and fill
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc build/$level/5_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
run_hook routed
filler_placement $fill_cells
check_placement
save_stage $level 5_route 1

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$level/5_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} > build/$level/5_route.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > build/$level/5_route.hold.rpt
