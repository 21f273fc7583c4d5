# Plane partition, times in ps and loads in fF

# Mode, from the flow or from sign-off
if {[info exists ::constraint_mode]} {
  set mode $::constraint_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
set period [dict get {func 889 shift 10000} $mode]

# Clock
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, which stands in for every corner, so
# they carry twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Mode
# scan_en is a static strap in each mode: 0 selects functional data into
# every flop and opens the clock gates by their enables alone, 1 shifts.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# Port drivers and loads
set data_inputs [get_ports -filter "direction == input" {rst_n scan_in* win_* fill_*}]
set data_outputs [all_outputs]
# The timing views are written without drivers, because the driver's delay
# on clk would otherwise count into every arc of the view.
if {![info exists ::constraint_no_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n scan_en scan_in* win_* fill_*}]
}
set_load 4 $data_outputs

# Port budgets
# Every port is registered inside and keeps 20% of the period from the mean
# clock arrival at the block's own registers. In shift the scan ports, and
# with them every other port, get 40% of the shift period outside.
source /opt/signoff/sdc.tcl
set outside_share [dict get {func 0.8 shift 0.4} $mode]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {$outside_share * $period}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {$outside_share * $period}] $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
