# Scan converter top, times in ps and loads in fF

if {[info exists ::constraint_mode]} {
  set mode $::constraint_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
set core_period [dict get {func 889 bypass 8000 shift 10000} $mode]
set ref_period [dict get {func 8000 bypass 8000 shift 10000} $mode]
set fabric_period [dict get {func 1000 bypass 1000 shift 10000} $mode]
set pll_period 889

# Reference clock
create_clock -name clk_ref -period $ref_period [get_ports ref_clk]

# PLL output
# The PLL is timed at its locked frequency in every mode. In bypass and shift
# it reaches only the PLL side of the clock switch, whose flops must stay
# clocked even though the PLL is then stopped.
create_clock -name clk_pll -period $pll_period [get_pins u_pll/clk_out]

# Core clock
# In func the core runs on the PLL through the switch, and the core clock is
# created at the output of the switch's PLL gate. The reference leg of the
# switch carries the core only until lock, at the reference period, and is
# left to bypass, where the same tree runs on the reference clock.
if {$mode eq "func"} {
  set core_clock clk_core
  set core_source [get_pins u_clock_switch.u_pll_gate.u_cell/GCLK]
  create_generated_clock -name clk_core -source [get_pins u_pll/clk_out] -master_clock clk_pll -divide_by 1 -combinational $core_source
  # Stop the reference clock at the switch, so that every core register has
  # the PLL clock alone.
  set_disable_timing -from CLK -to GCLK [get_cells u_clock_switch.u_ref_gate.u_cell]
} else {
  set core_clock clk_ref
  set core_source [get_ports ref_clk]
}

# Forwarded clock
create_generated_clock -name clk_vox -source $core_source -master_clock $core_clock -divide_by 1 -combinational [get_ports vox_clk]

# Fabric clock
create_clock -name clk_fabric -period $fabric_period [get_ports s_axis_aclk]

# Uncertainty
# The setup figure includes the PLL's jitter.
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode straps
# The straps are static in each mode: func runs the core on the PLL, bypass
# keeps the PLL powered down with the core on the reference clock, and shift
# forces the reference clock with every chain shifting.
set_case_analysis [dict get {func 0 bypass 0 shift 1} $mode] [get_ports scan_mode]
# scan_en is high in shift alone, where every flop takes its scan input and
# every clock gate is open.
set_case_analysis [dict get {func 0 bypass 0 shift 1} $mode] [get_ports scan_en]
if {$mode ne "shift"} {
  # pll_bypass is high in bypass alone. Shift leaves it free, because
  # scan_mode already selects the reference clock there.
  set_case_analysis [dict get {func 0 bypass 1} $mode] [get_ports pll_bypass]
}

# Port drivers and loads
if {![info exists ::constraint_no_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The elevation table has a typical view only, which stands in for every
# corner, so it carries twice the derate of the cells.
set typical_only [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Port budgets
# Every budget counts from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set ref_outside [at_mean_arrival clk_ref]
set fabric_outside [at_mean_arrival clk_fabric]

# Voxel port
# The renderer takes 65% of the core period on both the data and ready, in
# func and bypass alike. In shift every port gets 40% of the shift period.
set voxel_share [dict get {func 0.65 bypass 0.65 shift 0.40} $mode]
set voxel_delay [expr {int(ceil($voxel_share * $core_period))}]
set voxel_outputs [get_ports {vox_data* vox_valid vox_row_end vox_vol_end vox_row_y* vox_row_z*}]
set_output_delay {*}$core_outside -max $voxel_delay $voxel_outputs
set_output_delay {*}$core_outside -min 0 $voxel_outputs
set_input_delay {*}$core_outside -max $voxel_delay [get_ports vox_ready]
set_input_delay {*}$core_outside -min 0 [get_ports vox_ready]

# Stream port
set stream_delay [dict get {func 450 bypass 450 shift 4000} $mode]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$fabric_outside -max $stream_delay $stream_inputs
set_input_delay {*}$fabric_outside -min 0 $stream_inputs
set_output_delay {*}$fabric_outside -max $stream_delay [get_ports s_axis_tready]
set_output_delay {*}$fabric_outside -min 0 [get_ports s_axis_tready]

# Status ports
set other_share [dict get {func 0.50 bypass 0.50 shift 0.40} $mode]
set_output_delay {*}$core_outside -max [expr {int(ceil($other_share * $core_period))}] [get_ports status_error]
set_output_delay {*}$core_outside -min 0 [get_ports status_error]
set_output_delay {*}$ref_outside -max [expr {int(ceil($other_share * $ref_period))}] [get_ports pll_locked]
set_output_delay {*}$ref_outside -min 0 [get_ports pll_locked]

# Scan ports
# Every chain stays on one clock: chain 2 on the reference clock, chain 3 on
# the fabric clock, and the rest on the core clock.
set scan_share [dict get {func 0.50 bypass 0.50 shift 0.40} $mode]
foreach {chains outside period} [list \
    {0 1 4 5 6 7 8 9 10 11 12 13} $core_outside $core_period \
    {2} $ref_outside $ref_period \
    {3} $fabric_outside $fabric_period] {
  set scan_inputs [get_ports [lmap chain $chains { string cat scan_in\[$chain\] }]]
  set scan_outputs [get_ports [lmap chain $chains { string cat scan_out\[$chain\] }]]
  set scan_delay [expr {int(ceil($scan_share * $period))}]
  set_input_delay {*}$outside -max $scan_delay $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max $scan_delay $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
}

# Asynchronous inputs
# Each asynchronous input and crossing below ends in a two-flop synchronizer,
# or in a register that a synchronized pointer or handshake selects. It gets
# one core period from launch to the first flop, with the tree's latency left
# out, and no hold check.
set crossing_bound 889

# Both resets assert asynchronously and release through reset_sync in each
# domain they clear. In shift, scan_mode passes them straight to the
# synchronous resets, so the bound there is the scan port budget.
set reset_bound [dict get {func 889 bypass 889 shift 4000} $mode]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n s_axis_aresetn}]
# A reset release is a synchronizer input like any other.
set_false_path -hold -from [get_ports {rst_n s_axis_aresetn}]

if {$mode eq "shift"} {
  # pll_bypass is set before reset and read only through the PLL control's
  # own synchronizer, so in shift, where no case analysis holds it, it is
  # bounded like the other asynchronous inputs.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports pll_bypass]
  # The strap never changes while the design runs.
  set_false_path -hold -from [get_ports pll_bypass]
  # The reset bypass also carries both resets to s_axis_tready, where the
  # bound above would leave no time after the port's output budget. That
  # path gets the whole shift period less the budget.
  set_max_delay $core_period -from [get_ports {rst_n s_axis_aresetn}] -to [get_ports s_axis_tready]
}

# The PLL's lock rises asynchronously and is synchronized and debounced by
# the PLL control.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_pll/lock]

# The PLL takes new dividers only while it is powered down, and pd is a level
# that the PLL control holds for many reference cycles. The pins have no
# timing view, so each is bounded here like a crossing.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins {u_pll/pd u_pll/fb_div[*] u_pll/ref_div[*] u_pll/out_div[*]}]

# Clock domain crossings
# Input FIFO Gray pointers, its running flags and the entries that the read
# pointer selects, fabric to core.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks $core_clock]
# Synchronizer inputs need no hold check, fabric to core.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks $core_clock]
# Read pointer and the core running flag, core to fabric.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks clk_fabric]
# Synchronizer inputs need no hold check, core to fabric.
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks clk_fabric]

# In bypass and shift the core and the PLL control share the reference
# clock, and the handshake between them is timed as ordinary paths.
if {$mode eq "func"} {
  # PLL settings request and its held settings, core to reference.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ref]
  # Synchronizer inputs need no hold check, core to reference.
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ref]
  # PLL settings done, reference to core.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_core]
  # Synchronizer inputs need no hold check, reference to core.
  set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_core]
}

# Clock switch handshake, reference side to PLL side.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_pll]
# Synchronizer inputs need no hold check, reference to PLL.
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_pll]
# Clock switch handshake, PLL side to reference side.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_pll] -to [get_clocks clk_ref]
# Synchronizer inputs need no hold check, PLL to reference.
set_false_path -hold -from [get_clocks clk_pll] -to [get_clocks clk_ref]
