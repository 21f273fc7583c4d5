# Top level hold repair in bypass or shift, on global routes

source flow/lib/setup.tcl
source flow/scan_converter/setup.tcl
set mode $::env(MODE)
read_db build/scan_converter/[dict get {bypass 5_1_grt shift 5_2_bypass} $mode].odb
set ::clock_tree_built 1
read_constraints scan_converter $mode
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# In bypass and shift the core tree runs on the reference clock, and the PLL
# control's registers, which func times only as a crossing, take the
# parser's settings as ordinary paths. The reference tree reaches them about
# 170 ps after the core tree's registers, so those paths need hold delay
# that func repair never adds.
estimate_parasitics -global_routing
report_worst_slack -min
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > build/scan_converter/5_2_$mode.hold.rpt
save_stage scan_converter [dict get {bypass 5_2_bypass shift 5_3_shift} $mode]
