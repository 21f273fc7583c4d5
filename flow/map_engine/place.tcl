# Map engine placement

source flow/lib/setup.tcl
source flow/map_engine/setup.tcl
source flow/lib/place.tcl
