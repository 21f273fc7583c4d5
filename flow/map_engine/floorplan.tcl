# Map engine floorplan

source flow/lib/setup.tcl
source flow/map_engine/setup.tcl
read_verilog build/map_engine/1_synth.v
link_design map_engine
read_constraints map_engine
source flow/scan/swap.tcl

# Core size from the target utilization, after the scan swap
set row_height 0.27
set site_width 0.054
set core_area [expr {[design_area] * $routed_growth / $target_utilization}]
set core_width [expr {ceil(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $core_aspect / $row_height) * $row_height}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/map_engine/power.tcl

# Pins on the east edge
# The window bus leaves toward the partitions' middle channel, so it takes
# the middle of the edge with the clock at its centre. Configuration, ring
# and credit ports from the top's west strip go above and below it.
set middle [expr {($core_bottom + $core_top) / 2}]
set die_right [expr {$core_right + $core_margin}]
place_pin -pin_name clk -layer $pin_layer -location [list $die_right $middle] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {win_* fill_grant}] -region right:[expr {$middle - 25}]-[expr {$middle + 25}]
set_io_pin_constraint -pin_names [get_ports {rst_n scan_* cfg_* ring_* fill_req credit_return}] -region right:*
place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 2 -min_distance_in_tracks

report_design_area
run_hook floorplan
save_stage map_engine 2_floorplan 1
