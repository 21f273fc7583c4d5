# Scan converter top, with the partitions and the map engine hardened
include = "signoff/scan_converter.limits.toml"
design = "designs/scan_converter.json"

# Folders of the hardened blocks' views. An early run may point them at the
# estimates that the top's flow makes from the blocks' placements.
[vars]
plane_part_views = "build/plane_part"
map_engine_views = "build/map_engine"

[files]
synth = "build/scan_converter/1_synth.v"
def = "build/scan_converter/final.def"
gds = "build/scan_converter/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/scan_converter.sdc"]

[[mode]]
name = "bypass"
sdc = ["constraints/scan_converter.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scan_converter.sdc"]

# PLL output
# The PLL runs at the core period. In func the core clock is generated from it
# at the clock switch, and in bypass and shift it clocks the switch alone.
[[timing.clock]]
name = "clk_pll"
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

# Memories
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# Imaging PLL, a black box from the clock team
[[macro]]
name = "imaging_pll"
lef = "macros/imaging_pll.lef"
lib = { slow = "macros/imaging_pll_ss.lib", typical = "macros/imaging_pll_tt.lib", fast = "macros/imaging_pll_ff.lib" }
model = ["macros/imaging_pll.v"]

# Hardened blocks
[[macro]]
name = "plane_part"
lef = "$plane_part_views/plane_part.lef"
gds = "build/plane_part/final.gds"
lib = { slow = "$plane_part_views/plane_part_slow.lib", typical = "$plane_part_views/plane_part_typical.lib", fast = "$plane_part_views/plane_part_fast.lib" }

[[macro]]
name = "map_engine"
lef = "$map_engine_views/map_engine.lef"
gds = "build/map_engine/final.gds"
lib = { slow = "$map_engine_views/map_engine_slow.lib", typical = "$map_engine_views/map_engine_typical.lib", fast = "$map_engine_views/map_engine_fast.lib" }

# Feed points, as the top floorplan writes them (build/scan_converter/power_sources.toml)
# Core bumps form an interleaved VDD and VSS array of 40 um pitch on the M9
# straps. The PLL's own pair lands on its stack above the macro.
[power]
sources.VDD = [
  ["M9", 381.071, 20.000],
  ["M9", 381.071, 60.000],
  ["M9", 381.071, 100.000],
  ["M9", 381.071, 140.000],
  ["M9", 381.071, 180.000],
  ["M9", 381.071, 220.000],
  ["M9", 341.072, 20.000],
  ["M9", 341.072, 60.000],
  ["M9", 341.072, 100.000],
  ["M9", 341.072, 140.000],
  ["M9", 341.072, 180.000],
  ["M9", 341.072, 220.000],
  ["M9", 301.073, 20.000],
  ["M9", 301.073, 60.000],
  ["M9", 301.073, 100.000],
  ["M9", 301.073, 140.000],
  ["M9", 301.073, 180.000],
  ["M9", 301.073, 220.000],
  ["M9", 261.074, 20.000],
  ["M9", 261.074, 60.000],
  ["M9", 261.074, 100.000],
  ["M9", 261.074, 140.000],
  ["M9", 261.074, 180.000],
  ["M9", 261.074, 220.000],
  ["M9", 221.075, 20.000],
  ["M9", 221.075, 60.000],
  ["M9", 221.075, 100.000],
  ["M9", 221.075, 140.000],
  ["M9", 221.075, 180.000],
  ["M9", 221.075, 220.000],
  ["M9", 181.076, 20.000],
  ["M9", 181.076, 60.000],
  ["M9", 181.076, 100.000],
  ["M9", 181.076, 140.000],
  ["M9", 181.076, 180.000],
  ["M9", 181.076, 220.000],
  ["M9", 141.077, 20.000],
  ["M9", 141.077, 60.000],
  ["M9", 141.077, 100.000],
  ["M9", 141.077, 140.000],
  ["M9", 141.077, 180.000],
  ["M9", 141.077, 220.000],
  ["M9", 101.078, 20.000],
  ["M9", 101.078, 60.000],
  ["M9", 101.078, 100.000],
  ["M9", 101.078, 140.000],
  ["M9", 101.078, 180.000],
  ["M9", 101.078, 220.000],
  ["M9", 61.079, 20.000],
  ["M9", 61.079, 60.000],
  ["M9", 61.079, 100.000],
  ["M9", 61.079, 140.000],
  ["M9", 61.079, 180.000],
  ["M9", 61.079, 220.000],
  ["M9", 21.080, 20.000],
  ["M9", 21.080, 60.000],
  ["M9", 21.080, 100.000],
  ["M9", 21.080, 140.000],
  ["M9", 21.080, 180.000],
  ["M9", 21.080, 220.000]
]
sources.VSS = [
  ["M9", 401.068, 40.000],
  ["M9", 401.068, 80.000],
  ["M9", 401.068, 120.000],
  ["M9", 401.068, 160.000],
  ["M9", 401.068, 200.000],
  ["M9", 401.068, 240.000],
  ["M9", 361.069, 40.000],
  ["M9", 361.069, 80.000],
  ["M9", 361.069, 120.000],
  ["M9", 361.069, 160.000],
  ["M9", 361.069, 200.000],
  ["M9", 361.069, 240.000],
  ["M9", 321.070, 40.000],
  ["M9", 321.070, 80.000],
  ["M9", 321.070, 120.000],
  ["M9", 321.070, 160.000],
  ["M9", 321.070, 200.000],
  ["M9", 321.070, 240.000],
  ["M9", 281.071, 40.000],
  ["M9", 281.071, 80.000],
  ["M9", 281.071, 120.000],
  ["M9", 281.071, 160.000],
  ["M9", 281.071, 200.000],
  ["M9", 281.071, 240.000],
  ["M9", 241.072, 40.000],
  ["M9", 241.072, 80.000],
  ["M9", 241.072, 120.000],
  ["M9", 241.072, 160.000],
  ["M9", 241.072, 200.000],
  ["M9", 241.072, 240.000],
  ["M9", 201.073, 40.000],
  ["M9", 201.073, 80.000],
  ["M9", 201.073, 120.000],
  ["M9", 201.073, 160.000],
  ["M9", 201.073, 200.000],
  ["M9", 201.073, 240.000],
  ["M9", 161.074, 40.000],
  ["M9", 161.074, 80.000],
  ["M9", 161.074, 120.000],
  ["M9", 161.074, 160.000],
  ["M9", 161.074, 200.000],
  ["M9", 161.074, 240.000],
  ["M9", 121.075, 40.000],
  ["M9", 121.075, 80.000],
  ["M9", 121.075, 120.000],
  ["M9", 121.075, 160.000],
  ["M9", 121.075, 200.000],
  ["M9", 121.075, 240.000],
  ["M9", 81.076, 40.000],
  ["M9", 81.076, 80.000],
  ["M9", 81.076, 120.000],
  ["M9", 81.076, 160.000],
  ["M9", 81.076, 200.000],
  ["M9", 81.076, 240.000],
  ["M9", 41.077, 40.000],
  ["M9", 41.077, 80.000],
  ["M9", 41.077, 120.000],
  ["M9", 41.077, 160.000],
  ["M9", 41.077, 200.000],
  ["M9", 41.077, 240.000]
]
sources.VDDPLL = [
  ["M9", 241.632, 259.970]
]
sources.VSSPLL = [
  ["M9", 229.632, 264.970]
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's chains are added after synthesis, scan_en is 0 in functional operation"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "s_axis_aresetn"]
modes = ["shift"]
reason = "scan_mode passes both resets around their synchronizers straight to the logic while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axis_aresetn"]
reason = "both resets assert asynchronously and release through reset_sync in every domain that they clear, rst_n also clears the PLL side of the clock switch"

# Straps
[[crossing]]
scheme = "static"
from = ["pll_bypass"]
modes = ["shift"]
reason = "pll_bypass is a strap set before reset, read by the PLL control through its own synchronizer"

# PLL lock
[[crossing]]
scheme = "synchroniser"
from = ["u_pll/lock"]
reason = "the PLL raises lock asynchronously, and the PLL control debounces it for 16 reference cycles after its synchronizer"

# Input FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_stream.u_input_fifo.write_gray*", "u_stream.u_input_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers, one bit changes per beat"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream.u_input_fifo.fabric_running*", "u_stream.u_input_fifo.core_running*"]
reason = "each side of the FIFO tells the other that it is out of reset, a level held for many cycles"

[[crossing]]
scheme = "qualified"
from = ["u_stream.u_input_fifo.entries*"]
reason = "an entry is read only after the write pointer that covers it has passed the core side's synchronizer"

# PLL settings handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_stream.u_packet_parser.pll_request*", "u_pll_control.done*"]
reason = "four-phase request and done between the core and the PLL control"

[[crossing]]
scheme = "qualified"
from = ["u_stream.u_packet_parser.pll_settings*"]
reason = "the settings are held from the request until done, and the PLL control loads them only after the request has passed its synchronizer"

# Clock switch
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.pll_allowed*", "u_clock_switch.pll_stage*"]
gated_by = ["scan_mode"]
reason = "the switch's enable handshake between the reference and PLL sides, each side synchronizing the other's report"
