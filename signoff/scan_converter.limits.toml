# Top level of the volume scan converter, as the specification states it.
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 1.5
macro_mw.imaging_pll = 2.1

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_ref"
modes = ["func", "bypass"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_fabric"
modes = ["func", "bypass"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# Voxel port
[[timing.port]]
name = ["vox_data*", "vox_valid", "vox_row_end", "vox_vol_end"]
modes = ["func", "bypass"]
output_pct = [0, 65]

[[timing.port]]
name = "vox_ready"
modes = ["func", "bypass"]
input_pct = [0, 65]

# Stream port
[[timing.port]]
name = "s_axis_*"
modes = ["func", "bypass"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Other synchronous ports
[[timing.port]]
name = "*"
modes = ["func", "bypass"]
input_pct = [0, 50]
output_pct = [0, 50]

# Scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput
[[goal]]
figure = "bench_voxels_per_cycle"
min = 0.9375

# Outline, fixed at RTL freeze: 405 x 270 um, 3:2
[[goal]]
figure = "die_area_um2"
max = 109350
