# Map engine settings, by stage of the flow

set level map_engine

# Floorplan
# The engine fills a strip beside the top's input logic, so the core keeps
# the planned 85 by 45 shape at any netlist size.
set target_utilization 0.60
# Scan, the clock tree and repair grew the cell area by 8% from the
# floorplan to the routed block, so the core is sized for the routed area.
set routed_growth 1.08
set core_aspect [expr {85.0 / 45.0}]
set core_margin 1.08
set pin_layer M4
set pin_edge right

# Power grid
set top_power_layer M5

# Routing
set signal_layers M2-M5
set clock_layers M4-M5
# Setup repair on global routes resizes every cell for slack and area, and
# with the spare groups it took the engine from 59.3% to 60.6% of its core
# (243 buffers, 1,252 cells sized up) for a miss of a few picoseconds. Only
# the cells of failing paths change here.
set route_setup_repair {-few_cells}

# Scan
set scan_chains 2
set scan_route out_and_back

# Placement
set place_density 0.75

# Spares
# A group on every 30 um square of logic, and one more for any logic cell
# over 16 um from every group, leave 9 um of the 25 um reach for the moves
# of legalization and repair: at 20 um a repair inverter at the top ended
# 26.2 um from its group. Each flop takes the block's clock ahead of its
# clock gates.
set spare_group {
  inv INVx2 2
  buf BUFx2 2
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
  xor2 XOR2x1 1
  xnor2 XNOR2x1 1
  dff DFFHQNx1 2
}
set spare_ties {tiehi TIEHIx1 tielo TIELOx1}
set spare_tied_high {buf nand2 aoi22 xnor2}
set spare_pitch 30.0
set spare_fill_distance 16.0
set spare_topup_distance 20.0
set spare_clock {port clk}
set spare_clear {}
set spare_regions_kept_clear {}

# Clock tree
# SLVT buffers keep the insertion delay short, because the 5% derates on the
# tree come off every port budget twice, once for setup and once for hold.
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# Hold inside the block read 4 to 6 ps worse in flat timing than alone, so
# the block keeps more than that for itself.
set hold_margin 8
