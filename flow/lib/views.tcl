# Hand-off views of a routed level: netlist, DEF, abstract LEF, and the
# Liberty of the corner in CORNERS, one corner a session

source flow/lib/setup.tcl
source flow/$::env(LEVEL)/setup.tcl
set corner [lindex $corners 0]
read_db build/$level/6_eco.odb
read_spef build/$level/6_eco.spef

# The views are written from constraints without port drivers, because a
# driver's delay on the clock port would count into every arc of the model.
set ::clock_tree_built 1
set ::constraint_no_drivers 1
read_constraints $level
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name ${level}_$corner build/$level/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/$level/$level.lef
  write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] build/$level/$level.v
  write_def build/$level/final.def
  write_sdc build/$level/$level.sdc
}
