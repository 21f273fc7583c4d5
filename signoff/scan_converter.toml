# Scan converter top, with the partitions and the map engine hardened
include = ["signoff/scan_converter.limits.toml", "signoff/scan_converter_common.toml"]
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
