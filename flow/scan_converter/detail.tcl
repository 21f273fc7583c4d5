# Top level detailed route, fill and extraction

source flow/lib/setup.tcl
source flow/scan_converter/setup.tcl
open_stage scan_converter 5_3_shift
set ::clock_tree_built 1
read_constraints scan_converter
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook detail

# Antennas
# The long top nets into the blocks' pins get diodes on global routes, ahead
# of the detailed route that would otherwise have to be redone for them.
check_antennas
repair_antennas -ratio_margin 30
detailed_placement
check_placement

# Detailed route and fill
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc build/scan_converter/5_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas
run_hook routed
filler_placement $fill_cells
global_connect
check_placement
save_stage scan_converter 5_route 1

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/scan_converter/5_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} > build/scan_converter/5_route.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > build/scan_converter/5_route.hold.rpt
set stage 5_route
source flow/scan_converter/boundary.tcl
