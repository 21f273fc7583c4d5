# Slew at every pin of the clock network of a final layout, one level, corner
# and mode a session

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set database $::env(DB)
set parasitics $::env(SPEF)
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/checks/clock_slew"}]
set report_prefix $report_dir/$level.$corner.$mode

# Sign-off allows 60 ps at TT. We hold every clock pin to 50 ps there, to
# keep 10 ps for the tree builder's spread between layouts.
set limit_ps 50.0
set limit_corner typical

proc fail {reason} {
  puts "clock slew $::level $::corner $::mode FAIL: $reason"
  exit 1
}

# Libraries of one corner, with the blocks' own views at the top
set ::env(CORNERS) $corner
if {[catch {source flow/lib/setup.tcl} message]} { fail "libraries at $corner: $message" }
if {$level eq "scan_converter"} {
  foreach name {plane_part map_engine} {
    foreach path [list build/$name/$name.lef build/$name/${name}_$corner.lib] {
      if {![file isfile $path]} { fail "no block view $path" }
    }
  }
}
if {[catch {source flow/$level/setup.tcl} message]} { fail "views of $level at $corner: $message" }

# Layout and its parasitics
foreach path [list $database $parasitics] {
  if {![file isfile $path]} { fail "no file $path" }
}
if {[catch {read_db $database} message]} { fail "$database: $message" }
set physical [concat [list $tap_cell] $fill_cells]
set unlinked {}
foreach cell [get_cells -hierarchical -quiet -filter "liberty_cell == NULL" *] {
  if {[get_property $cell ref_name] ni $physical} { lappend unlinked [get_full_name $cell] }
}
if {[llength $unlinked]} { fail "[llength $unlinked] instances have no Liberty cell at $corner, first [lindex $unlinked 0]" }
if {[catch {read_spef $parasitics} message]} { fail "$parasitics: $message" }

set ::clock_tree_built 1
if {[catch {read_constraints $level $mode} message]} { fail "constraints in $mode: $message" }
set_propagated_clock [all_clocks]

# Clock network
# The walk starts at every clock source of the mode and follows the arcs that
# the timer uses, so case analysis and disabled arcs cut the unused legs of
# the switch and the mux. It ends at register, macro and block clock pins.
set sources {}
foreach clock [all_clocks] { lappend sources {*}[get_property $clock sources] }
if {![llength $sources]} { fail "no clock in $mode" }
# The timing graph is built before any pin is queried, because a query on
# a graph not yet built has crashed the timer.
report_worst_slack -max
set network [get_fanout -from $sources -trace_arcs timing]

set counts [dict create buffer 0 gate 0 sink 0 other 0 port 0]
set rows {}
foreach pin $network {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { fail "no slew at [get_full_name $pin]" }
  if {[get_property $pin is_port]} {
    set kind port
    set cell_name port
  } else {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_property $cell ref_name]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind buffer
    } elseif {[get_property $cell is_clock_gate]} {
      set kind gate
    } elseif {[get_property $pin is_register_clock] || [get_property $cell is_macro]} {
      set kind sink
    } else {
      set kind other
    }
  }
  dict incr counts $kind
  lappend rows [list $slew [get_full_name $pin] $cell_name $kind]
}
if {[dict get $counts sink] == 0} { fail "no register, macro or block clock pin found" }

# Parasitics on every clock net
# A SPEF that does not belong to the layout leaves nets without wires, and
# their slews would be those of a bare pin. An output that drives nothing
# has no net to extract and is let through.
report_parasitic_annotation -report_unannotated > $report_prefix.parasitics.rpt
set channel [open $report_prefix.parasitics.rpt]
set unannotated {}
foreach line [split [string trim [read $channel]] \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line]} continue
  if {![regexp {^ (\S+)$} $line -> name]} { fail "unparsed line in $report_prefix.parasitics.rpt: $line" }
  lappend unannotated $name
}
close $channel
set clock_names [lmap row $rows { lindex $row 1 }]
set open_drivers {}
foreach name $unannotated {
  if {$name ni $clock_names} continue
  set driver [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net] || ![llength [get_fanout -from $net -pin_levels 1]]} {
    lappend open_drivers $name
    continue
  }
  fail "clock net driven by $name has no parasitics in $parasitics"
}

# Per-pin report, worst first
set rows [lsort -real -decreasing -index 0 $rows]
set over {}
set channel [open $report_prefix.slew.rpt w]
puts $channel "clock slew $level $corner $mode, [llength $rows] pins, limit $limit_ps ps at $limit_corner"
foreach row $rows {
  lassign $row slew name cell_name kind
  if {$slew > $limit_ps} { lappend over $name }
  puts $channel [format "%8.2f  %-6s %-28s %s" $slew $kind $cell_name $name]
}
close $channel

# The timer's own clock path limit must find the same pins over it
set_max_transition -clock_path $limit_ps [all_clocks]
report_check_types -max_slew -violators -no_line_splits -digits 2 > $report_prefix.max_slew.rpt
set channel [open $report_prefix.max_slew.rpt]
set timer_over {}
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+(-?[\d.]+)\s+-?[\d.]+\s+-?[\d.]+ \(VIOLATED\)$} $line -> name limit]} {
    if {abs($limit - $limit_ps) < 0.005} { lappend timer_over $name }
  } elseif {![regexp {^(|max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} [string trim $line]]} {
    fail "unparsed line in $report_prefix.max_slew.rpt: $line"
  }
}
close $channel
if {[lsort $timer_over] ne [lsort $over]} {
  fail "the timer finds [llength $timer_over] clock pins over $limit_ps ps and the walk [llength $over]"
}

# Verdict
lassign [lindex $rows 0] worst worst_pin
puts [format "clock network %s %s %s: %d buffer and inverter pins, %d clock gate pins, %d register, macro and block clock pins, %d other cell pins, %d ports" \
  $level $corner $mode {*}[dict values $counts]]
if {[llength $open_drivers]} { puts "  clock pins that drive nothing: [join $open_drivers {, }]" }
foreach row [lrange $rows 0 4] {
  puts [format "  %7.2f ps  %s (%s)" [lindex $row 0] [lindex $row 1] [lindex $row 2]]
}
if {$corner eq $limit_corner} {
  set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
} else {
  set verdict "no limit at $corner"
}
puts [format "clock slew %s %s %s: worst %.1f ps at %s, %d of %d pins over %.0f ps: %s" \
  $level $corner $mode $worst $worst_pin [llength $over] [llength $rows] $limit_ps $verdict]
if {$verdict eq "FAIL"} { exit 1 }
