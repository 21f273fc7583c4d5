# Placement of a level: global placement, scan stitch, repair at SS with FF hold

open_stage $level 2_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook place

# First placement, then chains by location
global_placement -timing_driven -density $place_density
source flow/scan/stitch.tcl
global_placement -incremental -timing_driven -density $place_density
detailed_placement

# Spare groups beside the legal logic, then their own legalization
source flow/lib/spares.tcl
detailed_placement
save_stage $level 3_gplace 1

# Electrical repair
# Every port that switches gets a cell of its own at the pin, so that the
# block's view shows one known load and drive at each port.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Timing repair
# Setup is repaired at the slow corner and hold at both. The clock is still
# ideal, so this hold repair covers only the SRAM inputs and the scan links,
# whose margins don't depend on the tree.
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
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} > build/$level/3_place.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > build/$level/3_place.hold.rpt
save_stage $level 3_place 1
