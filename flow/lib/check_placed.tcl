# Checks on a placed level before CI passes it: constraints, macros, supplies

source flow/lib/setup.tcl
source flow/$::env(LEVEL)/setup.tcl
read_db build/$level/3_gplace.odb

# Every object that the constraints name must exist. A query that matches
# nothing is only a warning in the timer, so each pattern is tried alone.
foreach query {get_ports get_pins get_cells get_nets get_lib_cells get_clocks} {
  rename $query strict_$query
  proc $query {args} [string map [list QUERY $query] {
    set patterns [lindex $args end]
    set options [lrange $args 0 end-1]
    set plain [expr {[lsearch -exact $options -filter] < 0 && [lsearch -exact $options -of_objects] < 0}]
    foreach pattern [expr {$plain ? $patterns : {}}] {
      if {![llength [strict_QUERY -quiet $pattern]]} { error "QUERY $pattern matches nothing" }
    }
    strict_QUERY {*}$args
  }]
}
foreach mode {func shift} {
  read_constraints $level $mode
}
foreach query {get_ports get_pins get_cells get_nets get_lib_cells get_clocks} {
  rename $query {}
  rename strict_$query $query
}

# Every endpoint timed in the functional mode
read_constraints $level func
set_parasitics
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops > build/$level/check_setup.rpt
if {[file size build/$level/check_setup.rpt] > 0} {
  puts [read [open build/$level/check_setup.rpt]]
  error "check_setup found unconstrained or unclocked parts"
}

# Legal macros and cells, every supply pin on its net, and the grid whole
check_placement -verbose
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins are on no net, such as [lrange $unconnected 0 4]"
}
check_power_grid -net VDD
check_power_grid -net VSS
puts "placed checks passed"
