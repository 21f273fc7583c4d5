# Plane partition clock tree

source flow/lib/setup.tcl
source flow/plane_part/setup.tcl
source flow/lib/clock.tcl
