# Read-back of a level's hand-off netlist, parasitics and one mode's constraints

source flow/lib/kit.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set folder $::env(HANDOFF_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)

proc fail {reason} {
  puts "handoff timing $::level $::mode FAIL: $reason"
  exit 1
}

proc view {name} {
  set path $::folder/$name
  if {![file isfile $path] || [file size $path] == 0} { fail "no file $path" }
  return $path
}

proc read_view {command name args} {
  set path [view $name]
  if {[catch {$command {*}$args $path} message]} { fail "$path: $message" }
}

# Abstracts and Liberty of the kit, and of the blocks and PLL below the top
set blocks [expr {$level eq "scan_converter" ? {plane_part map_engine} : {}}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach block $blocks { read_view read_lef lef/$block.lef }
if {$level eq "scan_converter"} { read_view read_lef pll/imaging_pll.lef }

set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) { read_liberty -corner $corner $lib }
  foreach block $blocks { read_view read_liberty lib/${block}_$corner.lib -corner $corner }
  if {$level eq "scan_converter"} {
    read_view read_liberty pll/imaging_pll_[dict get {slow ss typical tt fast ff} $corner].lib -corner $corner
  }
}

# Netlist
read_view read_verilog netlist/$level.v
if {[catch {link_design $level} message]} { fail "netlist/$level.v does not link: $message" }
set unlinked [get_cells -quiet -filter "liberty_cell == NULL" *]
if {[llength $unlinked]} { fail "[llength $unlinked] instances have no Liberty cell, first [get_full_name [lindex $unlinked 0]]" }
puts "linked [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# Parasitics at each corner
# Outputs that drive nothing, such as unused SRAM data pins, have no net to
# extract. Every other driver must be annotated.
foreach corner $corners {
  read_view read_spef spef/${level}_$corner.spef -corner $corner
}
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set lines [split [string trim $report] \n]
set counted 0
set unannotated {}
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    incr counted
  } elseif {[regexp {^ (\S+)$} $line -> pin_name]} {
    set driver [expr {[string first / $pin_name] < 0 ? [get_ports $pin_name] : [get_pins $pin_name]}]
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_fanout -from $net -pin_levels 1]]} { lappend unannotated $pin_name }
  } else {
    fail "unparsed line of the annotation report: $line"
  }
}
if {$counted != 2} { fail "the annotation report has $counted of its two counts" }
if {[llength $unannotated]} { fail "[llength $unannotated] driven nets have no parasitics, first [lindex $unannotated 0]" }

# Constraints
# Every object that the file names must exist, because a query that matches
# nothing is only a warning in the timer. The timer's own lookups of a bare
# name ask with -quiet and are let through.
foreach query {get_ports get_pins get_cells get_nets get_lib_cells get_clocks} {
  rename $query strict_$query
  proc $query {args} [string map [list QUERY $query] {
    set patterns [lindex $args end]
    set options [lrange $args 0 end-1]
    set plain [expr {[lsearch -exact $options -filter] < 0 && [lsearch -exact $options -of_objects] < 0 && [lsearch -exact $options -quiet] < 0}]
    foreach pattern [expr {$plain ? $patterns : {}}] {
      if {![llength [strict_QUERY -quiet $pattern]]} { error "QUERY $pattern matches nothing" }
    }
    strict_QUERY {*}$args
  }]
}
set path [view sdc/${level}_$mode.sdc]
set channel [open $path]
set last [lindex [split [string trim [read $channel]] \n] end]
close $channel
if {$last ne "# end of $level $mode"} { fail "$path does not end with its closing line" }
read_view read_sdc sdc/${level}_$mode.sdc
foreach query {get_ports get_pins get_cells get_nets get_lib_cells get_clocks} {
  rename $query {}
  rename strict_$query $query
}
if {![llength [all_clocks]]} { fail "sdc/${level}_$mode.sdc defines no clock" }

# Slack at each corner, which must be a number
set figures {}
foreach corner $corners {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
    fail "no constrained path at $corner (setup $setup, hold $hold)"
  }
  lappend figures [format "%s setup %.1f hold %.1f" $corner $setup $hold]
}
puts "clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]"
puts "handoff timing $level $mode PASS: [join $figures {, }] ps"
