# Map engine, hardened once at the top
include = "signoff/map_engine.limits.toml"
design = "designs/map_engine.json"

[files]
synth = "build/map_engine/1_synth.v"
def = "build/map_engine/final.def"
gds = "build/map_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/map_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/map_engine.sdc"]

# Tested where it stands, so the top's memories and PLL run beside it
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "imaging_pll"
lef = "macros/imaging_pll.lef"
lib = { slow = "macros/imaging_pll_ss.lib", typical = "macros/imaging_pll_tt.lib", fast = "macros/imaging_pll_ff.lib" }
model = ["macros/imaging_pll.v"]

# Port budgets
# Every port is registered at the boundary and keeps 20% of the period inside,
# counted from the mean clock arrival at the engine's own registers.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.711]
output_ns = [0.0, 0.711]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan is swapped and stitched in the layout database
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, scan_en is 0 in functional operation"

[[allow]]
what = "unread_input"
names = ["cfg_data[30]", "cfg_data[31]"]
reason = "bits 31:30 are reserved in every geometry beat, so the map engine reads none of them"
