# Plane partition routing

source flow/lib/setup.tcl
source flow/plane_part/setup.tcl
source flow/lib/route.tcl
