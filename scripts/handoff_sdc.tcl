# Constraints of one mode of a routed level, as the layout resolves them

source flow/lib/setup.tcl
source flow/$::env(LEVEL)/setup.tcl
# The release 1.2 top is the ECO's layout (LEVEL_DIR_scan_converter)
set level_dir [expr {[info exists ::env(LEVEL_DIR_$level)] ? $::env(LEVEL_DIR_$level) : "build/$level"}]
read_db $level_dir/6_eco.odb
read_spef $level_dir/6_eco.spef

set ::clock_tree_built 1
read_constraints $level $::env(MODE)
set_propagated_clock [all_clocks]
write_sdc $::env(SDC)

# The writer names the slow library in every set_driving_cell, and a
# session that has loaded only another corner cannot find it. The option is
# taken out, so that the cell is looked up in whichever corner is loaded.
set channel [open $::env(SDC)]
set text [read $channel]
close $channel
# The last line marks the file as whole, since a file cut at a line end
# reads without an error.
set channel [open $::env(SDC) w]
puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
puts $channel "# end of $level $::env(MODE)"
close $channel
