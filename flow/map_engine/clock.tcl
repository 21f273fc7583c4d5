# Map engine clock tree

source flow/lib/setup.tcl
source flow/map_engine/setup.tcl
source flow/lib/clock.tcl
