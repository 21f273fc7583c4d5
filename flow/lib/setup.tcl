# Layout session: kit, corners, parasitics and common procedures

source flow/lib/kit.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Setup is closed at SS and hold at SS and FF. A view of one corner is
# written in a session of its own (CORNERS).
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach corner $corners {
  foreach lib $libs($corner) { read_liberty -corner $corner $lib }
}
set_dont_use $dont_use_cells

proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  # The tree is routed on M5 and above, which has 19 ohm/um against the
  # platform's blend of 51 for clocks.
  set_wire_rc -clock -layer M5
}

# Constraints of the level in the given mode
proc read_constraints {level {mode func}} {
  set ::constraint_mode $mode
  read_sdc constraints/$level.sdc
}

# Databases and their DEF copies under build/LEVEL
proc open_stage {level name} {
  read_db build/$level/$name.odb
  read_constraints $level
  set_parasitics
}

proc save_stage {level name {def 0}} {
  write_db build/$level/$name.odb
  if {$def} { write_def build/$level/$name.def }
}

# Tool hooks, sourced when the make include points at a folder of them
proc run_hook {stage} {
  if {![info exists ::env(FLOW_HOOKS)]} return
  foreach path [list $::env(FLOW_HOOKS)/$stage.tcl $::env(FLOW_HOOKS)/$::level/$stage.tcl] {
    if {[file exists $path]} { uplevel #0 [list source $path] }
  }
}

# Queries on the database
proc dbu_to_um {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend names [$inst getName] }
  }
  return $names
}

# Cell and macro area in um2, taps and fill included
proc design_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  }
  return $area
}
