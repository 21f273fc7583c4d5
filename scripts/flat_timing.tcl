# Flat timing of the top with its blocks as netlists, one corner and mode a session

source flow/lib/kit.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set started [clock seconds]

set corner $::env(CORNER)
set mode $::env(MODE)
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/checks/flat"}]
file mkdir $report_dir
set report_prefix $report_dir/${corner}_$mode

proc fail {reason} {
  puts "flat timing $::corner $::mode FAIL: $reason"
  exit 1
}

proc input_file {variable default} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  if {![file isfile $path]} { fail "no file $path ($variable)" }
  return $path
}

# Inputs
# Each level's files can be named in the environment, so that the check
# also runs on an earlier top stage. An empty TOP_SPEF times the top with
# no wires at all, which is only good for trying the script.
set blocks {plane_part {u_plane0 u_plane1 u_plane2 u_plane3} map_engine {u_map}}
dict for {level instances} $blocks {
  set name [string toupper $level]
  dict set block_netlists $level [input_file ${name}_NETLIST build/$level/$level.v]
  dict set block_spefs $level [input_file ${name}_SPEF build/$level/6_eco.spef]
}
set top_netlist [input_file TOP_NETLIST build/scan_converter/scan_converter.v]
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) eq ""} {
  set top_spef ""
  set basis "top wires not extracted, block wires extracted"
} else {
  set top_spef [input_file TOP_SPEF build/scan_converter/6_eco.spef]
  set basis "extracted parasitics at both levels"
}
puts "flat timing $corner $mode on $top_netlist, [join [dict values $block_netlists] {, }]"
puts "parasitics: $basis"

# Libraries of one corner
# Generated clocks take the latencies of every corner in a session, so each
# corner runs in a session of its own.
set pll_tag [dict get {slow ss typical tt fast ff} $corner]
define_corners $corner
foreach lib $libs($corner) { read_liberty $lib }
read_liberty macros/imaging_pll_$pll_tag.lib

# Netlists, linked with the blocks as hierarchy
foreach path [concat [dict values $block_netlists] [list $top_netlist]] {
  if {[catch {read_verilog $path} message]} { fail "$path: $message" }
}
if {![link_design -hier scan_converter]} { fail "scan_converter does not link" }
set unlinked [get_cells -hierarchical -quiet -filter "is_hierarchical == false && liberty_cell == NULL" *]
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell, first [get_full_name [lindex $unlinked 0]]"
}
dict for {level instances} $blocks {
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || [get_property $cell ref_name] ne $level || ![get_property $cell is_hierarchical]} {
      fail "$instance is not an instance of the module $level"
    }
    if {![llength [get_cells -quiet $instance/*]]} { fail "$instance has no cells" }
    # A connection to a port that the block lacks is dropped with a warning
    # only, and leaves the port open.
    foreach pin [get_pins -filter "direction == input" $instance/*] {
      if {![llength [get_nets -quiet -of_objects $pin]]} { fail "[get_full_name $pin] is open in the top" }
    }
  }
}
puts "linked [llength [get_cells -hierarchical -filter "is_hierarchical == false" *]] cells"

# Parasitics, each block file once for every instance of it
dict for {level instances} $blocks {
  foreach instance $instances {
    if {[catch {read_spef -path $instance [dict get $block_spefs $level]} message]} { fail "parasitics of $instance: $message" }
  }
}
if {$top_spef ne "" && [catch {read_spef $top_spef} message]} { fail "parasitics of the top: $message" }

# Constraints with the clock trees built
set ::constraint_mode $mode
set ::clock_tree_built 1
if {[catch {read_sdc constraints/scan_converter.sdc} message]} { fail "constraints: $message" }
set_propagated_clock [all_clocks]

# Annotation
# Outputs that drive nothing (unused carry and SRAM data pins) have no net
# to extract and are left out. Without the top file, every net that touches
# the top is left out too and counted apart.
proc level_of {name} {
  if {[regexp {^(u_plane[0-3]|u_map)/} $name -> instance]} { return $instance }
  return top
}

# Up to ten data nets without parasitics are let through, because the
# netlist writer renames a net that shares a port's name while the SPEF keeps
# the old one. A clock net without them fails at once.
set unannotated_limit 10
report_parasitic_annotation -report_unannotated > $report_prefix.parasitics.rpt
set channel [open $report_prefix.parasitics.rpt]
set lines [split [string trim [read $channel]] \n]
close $channel
set section ""
set expected {}
set listed {}
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set expected $kind $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> pin_name]} {
    dict lappend listed $section $pin_name
  } else {
    fail "unparsed line in $report_prefix.parasitics.rpt: $line"
  }
}
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $expected $kind]} { fail "no count of $kind drivers in $report_prefix.parasitics.rpt" }
  set names [expr {[dict exists $listed $kind] ? [dict get $listed $kind] : {}}]
  if {[llength $names] != [dict get $expected $kind]} { fail "$kind drivers: [llength $names] listed, [dict get $expected $kind] counted" }
}

set open_drivers 0
set top_drivers 0
set missing {}
set missing_clocks {}
dict for {kind names} $listed {
  foreach pin_name $names {
    set driver_level [level_of $pin_name]
    if {$top_spef eq "" && $driver_level eq "top"} {
      incr top_drivers
      continue
    }
    set driver [expr {[string first / $pin_name] < 0 ? [get_ports $pin_name] : [get_pins $pin_name]}]
    set net [get_nets -quiet -of_objects $driver]
    set loads [expr {[llength $net] ? [get_fanout -from $net -pin_levels 1] : {}}]
    if {![llength $loads]} {
      incr open_drivers
      continue
    }
    set load_levels [lsort -unique [lmap load $loads { level_of [get_full_name $load] }]]
    if {$top_spef eq "" && $load_levels ne [list $driver_level]} {
      incr top_drivers
      continue
    }
    lappend missing "$pin_name ($kind)"
    if {[llength [get_property $driver clocks]]} { lappend missing_clocks $pin_name }
  }
}
puts "parasitics: [llength $missing] driven nets without them, $open_drivers outputs that drive nothing"
if {$top_spef eq ""} { puts "parasitics: $top_drivers drivers on top or boundary nets, which have no wires in this run" }
foreach entry [lrange $missing 0 19] { puts "  no parasitics: $entry" }
if {[llength $missing_clocks]} {
  fail "[llength $missing_clocks] clock nets have no parasitics, first [lindex $missing_clocks 0]"
}
if {[llength $missing] > $unannotated_limit} {
  fail "[llength $missing] driven nets have no parasitics (limit $unannotated_limit)"
}

# Whole design
set setup [worst_slack -max]
set hold [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "no constrained paths (setup $setup, hold $hold)"
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_prefix.hold.rpt
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]

# The top port budgets count from the mean clock arrival at the registers,
# which here includes the blocks' registers, unlike the top's own sign-off
# on block views. Port paths are therefore shown apart from register paths,
# and the verdict rests on the register paths, every boundary path among
# them. The port paths are judged by the top's sign-off against the budget
# that the interface defines.
proc worst_slack_of {delay args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return "none" }
  format %.1f [get_property [lindex $ends 0] slack]
}
set register_clock_pins [all_registers -clock_pins]
set register_data_pins [all_registers -data_pins]
foreach delay {max min} {
  set inner($delay) [worst_slack_of $delay -from $register_clock_pins -to $register_data_pins]
  set inputs($delay) [worst_slack_of $delay -from [all_inputs]]
  set outputs($delay) [worst_slack_of $delay -to [all_outputs]]
}

# Boundary paths
# Block ports are grouped by the word before their first underscore (win,
# fill, psum, cfg, ring, credit, rst, scan) and by direction. In shift the
# case analysis on scan_en cuts the functional paths, so there only the scan
# ports must carry a path, and in func and bypass every functional group.
set required [expr {$mode eq "shift" ? {scan} : {win fill psum cfg ring credit rst}}]

proc worst_path {pins delay} {
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

proc append_line {path text} {
  set channel [open $path a]
  puts $channel $text
  close $channel
}

proc slack_text {path} {
  if {![llength $path]} { return "    none" }
  format %8.1f [lindex $path 0]
}

set boundary_report $report_prefix.boundary.rpt
file delete $boundary_report
set rows {}
set absent {}
dict for {level instances} $blocks {
  foreach instance $instances {
    set groups {}
    foreach pin [get_pins $instance/*] {
      set port [get_property $pin name]
      if {$port eq "clk" || ![regexp {^[a-z]+} $port group]} continue
      dict lappend groups [list $group [get_property $pin direction]] $pin
    }
    foreach key [lsort [dict keys $groups]] {
      lassign $key group direction
      set pins [dict get $groups $key]
      set late [worst_path $pins max]
      set early [worst_path $pins min]
      if {![llength $late] && $group in $required} { lappend absent "$instance $group $direction" }
      lappend rows [list $instance $group $direction $late $early]
      if {[llength $late]} {
        append_line $boundary_report "\n#### $instance $group $direction setup"
        report_checks -through $pins -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $boundary_report
      }
      if {[llength $early]} {
        append_line $boundary_report "\n#### $instance $group $direction hold"
        report_checks -through $pins -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $boundary_report
      }
    }
  }
}

puts [format "\n%-26s %8s %8s  %s" "boundary paths (ps)" setup hold "worst setup path"]
foreach row $rows {
  lassign $row instance group direction late early
  set path [expr {[llength $late] ? "[lindex $late 1] -> [lindex $late 2]" : ""}]
  puts [format "  %-9s %-7s %-6s %s %s  %s" $instance $group $direction [slack_text $late] [slack_text $early] $path]
}

# Core clock latency at the block clock pins and at the registers of each level
set core_clock [dict get {func clk_core bypass clk_ref shift clk_ref} $mode]
set register_arrivals {}
foreach pin [all_registers -clock_pins -rise_clock $core_clock] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} continue
  dict lappend register_arrivals [level_of [get_full_name $pin]] [list $late $early]
}
puts [format "\n%-22s %9s  %9s  %9s  %9s  %8s" "$core_clock latency (ps)" "pin late" "pin early" registers "early min" "late max"]
foreach instance [concat top {*}[dict values $blocks]] {
  if {$instance eq "top"} {
    set pin_late ""
    set pin_early ""
  } else {
    set pin_late [get_property [get_pins $instance/clk] arrival_max_rise]
    set pin_early [get_property [get_pins $instance/clk] arrival_min_rise]
  }
  if {![dict exists $register_arrivals $instance]} { fail "no clock reaches the registers of $instance" }
  set arrivals [dict get $register_arrivals $instance]
  set early_min [tcl::mathfunc::min {*}[lmap pair $arrivals { lindex $pair 1 }]]
  set late_max [tcl::mathfunc::max {*}[lmap pair $arrivals { lindex $pair 0 }]]
  set pin_text [expr {$pin_late eq "" ? [format "%9s  %9s" - -] : [format "%9.1f  %9.1f" $pin_late $pin_early]}]
  puts [format "  %-20s %s  %9d  %9.1f  %8.1f" $instance $pin_text [llength $arrivals] $early_min $late_max]
}

# Verdict
puts [format "\n%-24s %8s %8s" "worst slack (ps)" setup hold]
foreach {label table} {"register to register" inner "from input ports" inputs "to output ports" outputs} {
  puts [format "  %-22s %8s %8s" $label [set ${table}(max)] [set ${table}(min)]]
}
puts [format "setup TNS %.1f ps, hold TNS %.1f ps" $setup_tns $hold_tns]
puts "reports: $report_prefix.{setup,hold,boundary,parasitics}.rpt"
puts "flat timing $corner $mode took [expr {[clock seconds] - $started}] s"
if {[llength $absent]} {
  fail "no timed path through [join $absent {, }]"
}
if {![string is double -strict $inner(max)] || ![string is double -strict $inner(min)]} {
  fail "no register to register path (setup $inner(max), hold $inner(min))"
}
set verdict [expr {$inner(max) >= 0 && $inner(min) >= 0 ? "PASS" : "FAIL"}]
set note [expr {$top_spef eq "" ? " without top parasitics" : ""}]
puts [format "flat timing %s %s registers setup %.1f ps hold %.1f ps, with ports setup %.1f ps hold %.1f ps %s%s" \
  $corner $mode $inner(max) $inner(min) $setup $hold $verdict $note]
if {$verdict ne "PASS"} { exit 1 }
