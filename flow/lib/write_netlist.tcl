# Netlist of a saved stage, for the equivalence check

source flow/lib/setup.tcl
read_db build/$::env(LEVEL)/$::env(STAGE).odb

# The scan outputs have no counterpart in the RTL, which ties them low, so
# they are left off this copy. Taps and end caps carry no logic.
foreach port [get_ports scan_out*] {
  odb::dbBTerm_destroy [[ord::get_db_block] findBTerm [get_full_name $port]]
}
write_verilog -remove_cells [list $tap_cell] $::env(NETLIST)
