# Read-back of the hand-off abstracts: each LEF and its Liberty at SS, TT and FF

source flow/lib/kit.tcl
set folder $::env(HANDOFF_DIR)

proc fail {reason} {
  puts "handoff abstracts FAIL: $reason"
  exit 1
}

proc view {name} {
  set path $::folder/$name
  if {![file isfile $path] || [file size $path] == 0} { fail "no file $path" }
  return $path
}

proc missing_from {names others} {
  set missing {}
  foreach name $names {
    if {$name ni $others} { lappend missing $name }
  }
  return $missing
}

read_lef $tech_lef
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
define_corners slow typical fast

# Each macro with its LEF and its Liberty by corner
set macros {
  plane_part {lef/plane_part.lef lib/plane_part_slow.lib lib/plane_part_typical.lib lib/plane_part_fast.lib}
  map_engine {lef/map_engine.lef lib/map_engine_slow.lib lib/map_engine_typical.lib lib/map_engine_fast.lib}
  scan_converter {lef/scan_converter.lef lib/scan_converter_slow.lib lib/scan_converter_typical.lib lib/scan_converter_fast.lib}
  imaging_pll {pll/imaging_pll.lef pll/imaging_pll_ss.lib pll/imaging_pll_tt.lib pll/imaging_pll_ff.lib}
}

dict for {name files} $macros {
  lassign $files lef slow_lib typical_lib fast_lib

  # Abstract
  set path [view $lef]
  if {[catch {read_lef $path} message]} { fail "$path: $message" }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { fail "$path has no macro $name" }
  if {[$master getType] ne "BLOCK" || [$master getWidth] <= 0 || [$master getHeight] <= 0} {
    fail "$path: $name is [$master getType] of [$master getWidth] x [$master getHeight]"
  }
  set lef_pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      lappend lef_pins [$mterm getName]
    }
  }
  if {![llength $supplies]} { fail "$path: $name has no supply pin" }
  set lef_pins [lsort $lef_pins]

  # Timing views, whose pins must be the abstract's signal pins
  foreach corner {slow typical fast} lib [list $slow_lib $typical_lib $fast_lib] {
    set path [view $lib]
    set known [lmap library [get_libs -quiet *] { get_full_name $library }]
    if {[catch {read_liberty -corner $corner $path} message]} { fail "$path: $message" }
    set added [missing_from [lmap library [get_libs -quiet *] { get_full_name $library }] $known]
    if {[llength $added] != 1} { fail "$path: [llength $added] libraries read, expected one" }
    set cell [get_lib_cells -quiet [lindex $added 0]/$name]
    if {![llength $cell]} { fail "$path: library [lindex $added 0] has no cell $name" }
    set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_property $pin name }]]
    if {$lib_pins ne $lef_pins} {
      set only_lef [missing_from $lef_pins $lib_pins]
      set only_lib [missing_from $lib_pins $lef_pins]
      fail "$name: pins only in $lef: [lrange $only_lef 0 5], only in $lib: [lrange $only_lib 0 5]"
    }
  }
  puts [format "pass  %-15s %8.3f x %8.3f um, %d signal pins, supplies %s, Liberty at SS, TT and FF" \
    $name [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [llength $lef_pins] [lsort $supplies]]
}
puts "handoff abstracts PASS"
