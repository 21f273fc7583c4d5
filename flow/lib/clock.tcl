# Clock tree of a level, then repair against the propagated clock

open_stage $level 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook clock

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $level
set_propagated_clock [all_clocks]

# Port paths have a narrow window, because the 5% derates on the tree come
# off the setup side of each port budget and again off its hold side, since
# the reference register and the port register share little of the tree.
# Hold is repaired first, with a small margin, so that setup repair can take
# back what the hold buffers cost.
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
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} > build/$level/4_cts.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > build/$level/4_cts.hold.rpt
save_stage $level 4_cts 1
