# Plane partition settings, by stage of the flow

set level plane_part

# Floorplan
set target_utilization 0.54
# Scan, the clock tree and repair grew the cell area by 1.6% from the
# floorplan to the routed block, so the core is sized for the routed area.
set routed_growth 1.016
set core_margin 1.08
set macro_keepout 1.08
set macro_channel 10.0
set pin_layer M5
set pin_edge top

# Power grid
set top_power_layer M6
# Vertical M5 straps, VDD and VSS in pairs, from the core's west edge
set m5_width 0.12
set m5_spacing 0.216
set m5_pitch 2.688
set m5_offset 1.2

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Scan
set scan_chains 2
set scan_route across

# Placement
set place_density 0.70

# Clock tree
# SLVT buffers keep the insertion delay short, because the 5% derates on the
# tree come off every port budget twice, once for setup and once for hold.
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# Hold inside the block read 4 to 6 ps worse in flat timing than alone, so
# the block keeps more than that for itself.
set hold_margin 8
