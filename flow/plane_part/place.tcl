# Plane partition placement

source flow/lib/setup.tcl
source flow/plane_part/setup.tcl
source flow/lib/place.tcl
