# Settings that the released top and its ECO share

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
# Core bumps of 16 um form a VDD and VSS checkerboard of 40 um per rail, with
# one point on each M9 strap of the bump's net under it. The PLL's own pair
# lands on its stack above the macro.
[power]
sources.VDD = [
  ["M9", 14.080, 20.000],
  ["M9", 8.080, 20.000],
  ["M9", 14.080, 60.000],
  ["M9", 8.080, 60.000],
  ["M9", 14.080, 100.000],
  ["M9", 8.080, 100.000],
  ["M9", 14.080, 140.000],
  ["M9", 8.080, 140.000],
  ["M9", 14.080, 180.000],
  ["M9", 8.080, 180.000],
  ["M9", 14.080, 220.000],
  ["M9", 8.080, 220.000],
  ["M9", 14.080, 260.000],
  ["M9", 8.080, 260.000],
  ["M9", 56.080, 20.000],
  ["M9", 50.080, 20.000],
  ["M9", 44.080, 20.000],
  ["M9", 56.080, 60.000],
  ["M9", 50.080, 60.000],
  ["M9", 44.080, 60.000],
  ["M9", 56.080, 100.000],
  ["M9", 50.080, 100.000],
  ["M9", 44.080, 100.000],
  ["M9", 56.080, 140.000],
  ["M9", 50.080, 140.000],
  ["M9", 44.080, 140.000],
  ["M9", 56.080, 180.000],
  ["M9", 50.080, 180.000],
  ["M9", 44.080, 180.000],
  ["M9", 56.080, 220.000],
  ["M9", 50.080, 220.000],
  ["M9", 44.080, 220.000],
  ["M9", 56.080, 260.000],
  ["M9", 50.080, 260.000],
  ["M9", 44.080, 260.000],
  ["M9", 92.080, 20.000],
  ["M9", 86.080, 20.000],
  ["M9", 92.080, 60.000],
  ["M9", 86.080, 60.000],
  ["M9", 92.080, 100.000],
  ["M9", 86.080, 100.000],
  ["M9", 92.080, 140.000],
  ["M9", 86.080, 140.000],
  ["M9", 92.080, 180.000],
  ["M9", 86.080, 180.000],
  ["M9", 92.080, 220.000],
  ["M9", 86.080, 220.000],
  ["M9", 92.080, 260.000],
  ["M9", 86.080, 260.000],
  ["M9", 134.080, 20.000],
  ["M9", 128.080, 20.000],
  ["M9", 134.080, 60.000],
  ["M9", 128.080, 60.000],
  ["M9", 134.080, 100.000],
  ["M9", 128.080, 100.000],
  ["M9", 134.080, 140.000],
  ["M9", 128.080, 140.000],
  ["M9", 134.080, 180.000],
  ["M9", 128.080, 180.000],
  ["M9", 134.080, 220.000],
  ["M9", 128.080, 220.000],
  ["M9", 134.080, 260.000],
  ["M9", 128.080, 260.000],
  ["M9", 176.080, 20.000],
  ["M9", 170.080, 20.000],
  ["M9", 164.080, 20.000],
  ["M9", 176.080, 60.000],
  ["M9", 170.080, 60.000],
  ["M9", 164.080, 60.000],
  ["M9", 176.080, 100.000],
  ["M9", 170.080, 100.000],
  ["M9", 164.080, 100.000],
  ["M9", 176.080, 140.000],
  ["M9", 170.080, 140.000],
  ["M9", 164.080, 140.000],
  ["M9", 176.080, 180.000],
  ["M9", 170.080, 180.000],
  ["M9", 164.080, 180.000],
  ["M9", 176.080, 220.000],
  ["M9", 170.080, 220.000],
  ["M9", 164.080, 220.000],
  ["M9", 176.080, 260.000],
  ["M9", 170.080, 260.000],
  ["M9", 164.080, 260.000],
  ["M9", 212.080, 20.000],
  ["M9", 206.080, 20.000],
  ["M9", 212.080, 60.000],
  ["M9", 206.080, 60.000],
  ["M9", 212.080, 100.000],
  ["M9", 206.080, 100.000],
  ["M9", 212.080, 140.000],
  ["M9", 206.080, 140.000],
  ["M9", 212.080, 180.000],
  ["M9", 206.080, 180.000],
  ["M9", 212.080, 220.000],
  ["M9", 206.080, 220.000],
  ["M9", 254.080, 20.000],
  ["M9", 248.080, 20.000],
  ["M9", 254.080, 60.000],
  ["M9", 248.080, 60.000],
  ["M9", 254.080, 100.000],
  ["M9", 248.080, 100.000],
  ["M9", 254.080, 140.000],
  ["M9", 248.080, 140.000],
  ["M9", 254.080, 180.000],
  ["M9", 248.080, 180.000],
  ["M9", 254.080, 220.000],
  ["M9", 248.080, 220.000],
  ["M9", 296.080, 20.000],
  ["M9", 290.080, 20.000],
  ["M9", 284.080, 20.000],
  ["M9", 296.080, 60.000],
  ["M9", 290.080, 60.000],
  ["M9", 284.080, 60.000],
  ["M9", 296.080, 100.000],
  ["M9", 290.080, 100.000],
  ["M9", 284.080, 100.000],
  ["M9", 296.080, 140.000],
  ["M9", 290.080, 140.000],
  ["M9", 284.080, 140.000],
  ["M9", 296.080, 180.000],
  ["M9", 290.080, 180.000],
  ["M9", 284.080, 180.000],
  ["M9", 296.080, 220.000],
  ["M9", 290.080, 220.000],
  ["M9", 284.080, 220.000],
  ["M9", 296.080, 260.000],
  ["M9", 290.080, 260.000],
  ["M9", 284.080, 260.000],
  ["M9", 332.080, 20.000],
  ["M9", 326.080, 20.000],
  ["M9", 332.080, 60.000],
  ["M9", 326.080, 60.000],
  ["M9", 332.080, 100.000],
  ["M9", 326.080, 100.000],
  ["M9", 332.080, 140.000],
  ["M9", 326.080, 140.000],
  ["M9", 332.080, 180.000],
  ["M9", 326.080, 180.000],
  ["M9", 332.080, 220.000],
  ["M9", 326.080, 220.000],
  ["M9", 332.080, 260.000],
  ["M9", 326.080, 260.000],
  ["M9", 374.080, 20.000],
  ["M9", 368.080, 20.000],
  ["M9", 374.080, 60.000],
  ["M9", 368.080, 60.000],
  ["M9", 374.080, 100.000],
  ["M9", 368.080, 100.000],
  ["M9", 374.080, 140.000],
  ["M9", 368.080, 140.000],
  ["M9", 374.080, 180.000],
  ["M9", 368.080, 180.000],
  ["M9", 374.080, 220.000],
  ["M9", 368.080, 220.000],
  ["M9", 374.080, 260.000],
  ["M9", 368.080, 260.000],
]
sources.VSS = [
  ["M9", 35.080, 40.000],
  ["M9", 29.080, 40.000],
  ["M9", 35.080, 80.000],
  ["M9", 29.080, 80.000],
  ["M9", 35.080, 120.000],
  ["M9", 29.080, 120.000],
  ["M9", 35.080, 160.000],
  ["M9", 29.080, 160.000],
  ["M9", 35.080, 200.000],
  ["M9", 29.080, 200.000],
  ["M9", 35.080, 240.000],
  ["M9", 29.080, 240.000],
  ["M9", 77.080, 40.000],
  ["M9", 71.080, 40.000],
  ["M9", 65.080, 40.000],
  ["M9", 77.080, 80.000],
  ["M9", 71.080, 80.000],
  ["M9", 65.080, 80.000],
  ["M9", 77.080, 120.000],
  ["M9", 71.080, 120.000],
  ["M9", 65.080, 120.000],
  ["M9", 77.080, 160.000],
  ["M9", 71.080, 160.000],
  ["M9", 65.080, 160.000],
  ["M9", 77.080, 200.000],
  ["M9", 71.080, 200.000],
  ["M9", 65.080, 200.000],
  ["M9", 77.080, 240.000],
  ["M9", 71.080, 240.000],
  ["M9", 65.080, 240.000],
  ["M9", 113.080, 40.000],
  ["M9", 107.080, 40.000],
  ["M9", 113.080, 80.000],
  ["M9", 107.080, 80.000],
  ["M9", 113.080, 120.000],
  ["M9", 107.080, 120.000],
  ["M9", 113.080, 160.000],
  ["M9", 107.080, 160.000],
  ["M9", 113.080, 200.000],
  ["M9", 107.080, 200.000],
  ["M9", 113.080, 240.000],
  ["M9", 107.080, 240.000],
  ["M9", 155.080, 40.000],
  ["M9", 149.080, 40.000],
  ["M9", 155.080, 80.000],
  ["M9", 149.080, 80.000],
  ["M9", 155.080, 120.000],
  ["M9", 149.080, 120.000],
  ["M9", 155.080, 160.000],
  ["M9", 149.080, 160.000],
  ["M9", 155.080, 200.000],
  ["M9", 149.080, 200.000],
  ["M9", 155.080, 240.000],
  ["M9", 149.080, 240.000],
  ["M9", 197.080, 40.000],
  ["M9", 191.080, 40.000],
  ["M9", 185.080, 40.000],
  ["M9", 197.080, 80.000],
  ["M9", 191.080, 80.000],
  ["M9", 185.080, 80.000],
  ["M9", 197.080, 120.000],
  ["M9", 191.080, 120.000],
  ["M9", 185.080, 120.000],
  ["M9", 197.080, 160.000],
  ["M9", 191.080, 160.000],
  ["M9", 185.080, 160.000],
  ["M9", 197.080, 200.000],
  ["M9", 191.080, 200.000],
  ["M9", 185.080, 200.000],
  ["M9", 197.080, 240.000],
  ["M9", 191.080, 240.000],
  ["M9", 185.080, 240.000],
  ["M9", 233.080, 40.000],
  ["M9", 227.080, 40.000],
  ["M9", 233.080, 80.000],
  ["M9", 227.080, 80.000],
  ["M9", 233.080, 120.000],
  ["M9", 227.080, 120.000],
  ["M9", 233.080, 160.000],
  ["M9", 227.080, 160.000],
  ["M9", 233.080, 200.000],
  ["M9", 227.080, 200.000],
  ["M9", 275.080, 40.000],
  ["M9", 269.080, 40.000],
  ["M9", 275.080, 80.000],
  ["M9", 269.080, 80.000],
  ["M9", 275.080, 120.000],
  ["M9", 269.080, 120.000],
  ["M9", 275.080, 160.000],
  ["M9", 269.080, 160.000],
  ["M9", 275.080, 200.000],
  ["M9", 269.080, 200.000],
  ["M9", 275.080, 240.000],
  ["M9", 269.080, 240.000],
  ["M9", 317.080, 40.000],
  ["M9", 311.080, 40.000],
  ["M9", 305.080, 40.000],
  ["M9", 317.080, 80.000],
  ["M9", 311.080, 80.000],
  ["M9", 305.080, 80.000],
  ["M9", 317.080, 120.000],
  ["M9", 311.080, 120.000],
  ["M9", 305.080, 120.000],
  ["M9", 317.080, 160.000],
  ["M9", 311.080, 160.000],
  ["M9", 305.080, 160.000],
  ["M9", 317.080, 200.000],
  ["M9", 311.080, 200.000],
  ["M9", 305.080, 200.000],
  ["M9", 317.080, 240.000],
  ["M9", 311.080, 240.000],
  ["M9", 305.080, 240.000],
  ["M9", 353.080, 40.000],
  ["M9", 347.080, 40.000],
  ["M9", 353.080, 80.000],
  ["M9", 347.080, 80.000],
  ["M9", 353.080, 120.000],
  ["M9", 347.080, 120.000],
  ["M9", 353.080, 160.000],
  ["M9", 347.080, 160.000],
  ["M9", 353.080, 200.000],
  ["M9", 347.080, 200.000],
  ["M9", 353.080, 240.000],
  ["M9", 347.080, 240.000],
  ["M9", 395.080, 40.000],
  ["M9", 389.080, 40.000],
  ["M9", 395.080, 80.000],
  ["M9", 389.080, 80.000],
  ["M9", 395.080, 120.000],
  ["M9", 389.080, 120.000],
  ["M9", 395.080, 160.000],
  ["M9", 389.080, 160.000],
  ["M9", 395.080, 200.000],
  ["M9", 389.080, 200.000],
  ["M9", 395.080, 240.000],
  ["M9", 389.080, 240.000],
]
sources.VDDPLL = [
  ["M9", 238.608, 259.970],
]
sources.VSSPLL = [
  ["M9", 226.608, 264.970],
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
