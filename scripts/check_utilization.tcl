# Utilization of a hardened block's routed layout against its floorplan target

source flow/lib/kit.tcl
set level $::env(LEVEL)
set database $::env(DB)

proc fail {reason} {
  puts "utilization $::level FAIL: $reason"
  exit 1
}

if {[catch {source flow/$level/setup.tcl} message]} { fail "flow/$level/setup.tcl: $message" }
if {![info exists target_utilization]} { fail "flow/$level/setup.tcl sets no target_utilization" }
if {![file isfile $database]} { fail "no layout $database" }
if {[catch {read_db $database} message]} { fail "$database: $message" }

# Areas in um2
# Fill cells, decaps among them, are left out, because the router's fill
# step puts them into every gap. Tap cells count like any other cell.
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
proc area {width height} {
  expr {double($width) * $height / $::microns / $::microns}
}

set core [$block getCoreArea]
set core_area [area [$core dx] [$core dy]]
if {$core_area <= 0} { fail "$database has no core area" }

set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells} {
    incr fill
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area [$master getWidth] [$master getHeight]]}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + [area [$master getWidth] [$master getHeight]]}]
    incr cells
  }
}
if {$cells == 0} { fail "$database holds no standard cells" }

set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [expr {round(100.0 * $target_utilization)}]
set verdict [expr {round($percent) == $target ? "PASS" : "FAIL"}]
puts [format "utilization %s: cells %.2f um2 (%d, taps included), macros %.2f um2 (%d), core %.2f um2, %d fill cells left out" \
  $level $cell_area $cells $macro_area $macros $core_area $fill]
puts [format "utilization %s: %.2f%% of the core, target %d%% %s" $level $percent $target $verdict]
if {$verdict ne "PASS"} { exit 1 }
