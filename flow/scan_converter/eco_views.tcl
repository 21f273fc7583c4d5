# Hand-off views of the ECO top, as for the released top: netlist, DEF,
# abstract LEF and the Liberty of the corner in CORNERS, one corner a session

source flow/lib/setup.tcl
source flow/scan_converter/setup.tcl
set corner [lindex $corners 0]
set eco_dir build/eco/scan_converter
read_db $eco_dir/6_eco.odb
read_spef $eco_dir/6_eco.spef

# No port drivers, because a driver's delay on the clock port would count
# into every arc of the model.
set ::clock_tree_built 1
set ::constraint_no_drivers 1
read_constraints scan_converter
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name scan_converter_$corner $eco_dir/scan_converter_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $eco_dir/scan_converter.lef
  write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $eco_dir/scan_converter.v
  write_def $eco_dir/final.def
  write_sdc $eco_dir/scan_converter.sdc
}
