# Netlist of the released top's routed database, for the ECO's patch

source flow/lib/setup.tcl
source flow/scan_converter/setup.tcl
read_db build/scan_converter/6_eco.odb
write_verilog build/eco/scan_converter/routed.v
