# Release 1.2 top: the released top with the status packet made as a
# functional ECO on its routed database (eco/, flow/scan_converter/eco_*.tcl)
include = ["signoff/scan_converter.limits.toml", "signoff/scan_converter_common.toml"]
name = "scan_converter-eco"
design = "build/eco/design.json"

[vars]
plane_part_views = "build/plane_part"
map_engine_views = "build/map_engine"

# The status packet's own runs. The release's twelve runs fill the bench's
# list, so they stand as a second bench of the same testbench.
[[extra_bench]]
top = "scan_converter_tb"
files = ["build/eco/src/tb/scan_converter_tb.sv"]
plusargs = [
  "+test=status_set",
  "+test=status_idle",
  "+test=status_behind",
  "+test=status_length",
  "+test=status_volume",
  "+test=status_same_cycle +seed=1",
  "+test=status_reset +seed=1",
]

[files]
synth = "build/eco/scan_converter/1_synth.v"
def = "build/eco/scan_converter/final.def"
gds = "build/eco/scan_converter/final.gds"

# The released top's routed layout, which the ECO starts from
[frozen]
start = "build/scan_converter/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_14946_", "_22693_", "_22694_", "_22695_", "_22696_", "_22697_", "_22698_", "_22699_", "_22700_", "_22701_", "_22702_"]
reason = "the gates of status_error's released data cone that drive nothing once its new cone is in; the ECO removes them, and only them, as dead"

# ECO size, from the patch's cone (run record Release 1.2 ECO)
# The cone has 79 gates with 370 pins, reads 92 released signals and
# replaces a released cone of 132 gates.
[[goal]]
figure = "cells_added"
max = 211

[[goal]]
figure = "cells_removed"
max = 132

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 740

# The release's margins, as sign-off measured them on its closing run
[[goal]]
figure = "setup_slack_ns"
min = 0.032394

[[goal]]
figure = "hold_slack_ns"
min = 0.004965
