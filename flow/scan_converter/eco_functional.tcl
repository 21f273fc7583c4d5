# Functional ECO on the released top's routed database
#
# The patch (build/eco/scan_converter/patch.tcl, from scripts/eco_cone.py)
# names the new gates of the changed registers' cones and how they connect
# to cells that the database already holds. Every released cell stays where
# it is: the new gates are placed next to the pins that they drive and read,
# gates that the change leaves without a load are removed, and only the nets
# whose pins changed are routed again.

source flow/lib/setup.tcl
source flow/scan_converter/setup.tcl
set eco_dir build/eco/scan_converter
read_db build/scan_converter/6_eco.odb
set ::clock_tree_built 1
read_constraints scan_converter
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef build/scan_converter/6_eco.spef
set block [ord::get_db_block]
set db [ord::get_db]

puts "released database"
report_worst_slack -max
report_worst_slack -min

# Cells and fill as released
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set released [cell_places]
set released_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lappend released_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# Patch
set touched_nets {}
set new_cells {}

# Taps on released nets
# A released net whose driver has little setup slack is read through a new
# buffer placed at the driver, so that the new gates add one pin to it and
# not their wires. Other released nets are read directly.
set tap_slack 40.0
set taps {}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc tap_net {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return $net }
  if {[dict exists $::taps [$net getName]]} { return [dict get $::taps [$net getName]] }
  if {[get_property [sta::db_to_sta_pin $driver] slack_max] >= $::tap_slack} { return $net }
  set block [ord::get_db_block]
  set name eco_tap_[dict size $::taps]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] $name]
  set copy [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $copy
  set box [[$driver getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend ::new_cells $buffer
  lappend ::tap_buffers $buffer
  lappend ::touched_nets [$net getName]
  dict set ::taps [$net getName] $copy
  return $copy
}

proc patch_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    new {
      set name [lindex $args 0]
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
    pin {
      lassign $args inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "patch: no cell $inst_name in the database" }
      set net [tap_net [[$inst findITerm $pin_name] getNet]]
    }
    net {
      set net [$block findNet [lindex $args 0]]
    }
    default {
      error "patch: a connection of kind $kind"
    }
  }
  if {$net eq "NULL"} { error "patch: no net for $kind $args" }
  lappend ::touched_nets [$net getName]
  return $net
}

# New gates take the fastest threshold flavour of their cell, whose outline
# and pins are the same, because their cone is one level deeper than the
# released one and starts behind the stream word's fanout buffers.
proc eco_gate {name master_name connections} {
  set block [ord::get_db_block]
  regsub {_(R|L|SL)$} $master_name {_SL} master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "patch: no cell type $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    set pin [lindex $connection 0]
    [$inst findITerm $pin] connect [patch_net {*}[lrange $connection 1 end]]
  }
  lappend ::new_cells $inst
}

proc eco_connect {inst_name pin_name args} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    lappend ::touched_nets [$old_net getName]
    lappend ::dead_candidates [$old_net getName]
    $iterm disconnect
  }
  $iterm connect [patch_net {*}$args]
}

set dead_candidates {}
set tap_buffers {}
source $eco_dir/patch.tcl
puts "patch: $eco_gate_count gates for [llength $eco_registers] changed registers, [llength $tap_buffers] tap buffers"

# Gates left without a load
# A net that drives nothing is removed with its driver, as long as the
# driver is a combinational cell, and the driver's inputs are looked at in
# turn.
set removed_cells {}
while {[llength $dead_candidates]} {
  set net [$block findNet [lindex $dead_candidates 0]]
  set dead_candidates [lrange $dead_candidates 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr loads }
  }
  if {$loads > 0} continue
  foreach iterm $drivers {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$inst isDoNotTouch] || ![$master isCore]} continue
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {$input_net ne "NULL" && [$input isInputSignal]} {
        lappend touched_nets [$input_net getName]
        lappend dead_candidates [$input_net getName]
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    set touched_nets [lsearch -all -inline -not -exact $touched_nets [$net getName]]
    odb::dbNet_destroy $net
  }
}
puts "cells without a load removed: [llength $removed_cells]"

# First places
# Each new gate starts at the mean of its neighbours: the driver of each
# released net that it reads, the loads of the nets that it drives, and new
# gates once they have a place. A released net is read where its driver
# stands, so that the new branch stays short.
proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed {}
foreach buffer $tap_buffers { dict set placed [$buffer getName] 1 }
for {set round 0} {$round < 20 && [llength $placed] < [llength $new_cells]} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $placed [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_new [expr {[lsearch -exact $new_cells $other_inst] >= 0}]
        if {$other_new && ![dict exists $placed [$other_inst getName]]} continue
        if {!$other_new && [$iterm isInputSignal] && ![$other isOutputSignal]} continue
        lassign [pin_center $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
if {[llength $placed] < [llength $new_cells]} { error "patch: [expr {[llength $new_cells] - [llength $placed]}] gates without a place" }

# Repair on the new gates
# Released cells are held as they are. Repair may still buffer a released
# net that the new gates load, and size or buffer the new gates.
# Repair also moves cells that it does not size, so every released cell
# is locked in place from here to the end of legalization. Released nets
# that no new gate reads stay as routed, or the long-wire repair would
# buffer them again.
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
  set new_pin 0
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_cells [$iterm getInst]] >= 0} {
      set new_pin 1
      break
    }
  }
  if {!$new_pin} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set released_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend released_cells $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_design
repair_timing -setup -setup_margin 6
foreach inst $released_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} { lappend new_cells $inst }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched_nets [$net getName] }
  }
}
puts "new cells after repair: [llength $new_cells]"

# Legalize the new gates alone
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Fill as released, less what the new gates cover
set new_boxes [lmap inst $new_cells { $inst getBBox }]
set fill_removed {}
foreach entry $released_fill {
  lassign $entry name master_name location orient
  set master [$db findMaster $master_name]
  lassign $location x y
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set covered 0
  foreach box $new_boxes {
    if {$x < [$box xMax] && $x2 > [$box xMin] && $y < [$box yMax] && $y2 > [$box yMin]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement
puts "fill removed under new gates: [llength $fill_removed]"

# Route the changed nets again
set rerouted {}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend rerouted $name
}
puts "nets to route: [llength $rerouted]"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $eco_dir/6_eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas
global_connect
check_placement
write_db $eco_dir/6_eco.odb
write_def $eco_dir/6_eco.def

# Record of the change
set summary [open $eco_dir/eco_cells.txt w]
foreach inst $new_cells { puts $summary "added [$inst getName] [[$inst getMaster] getName]" }
foreach name $removed_cells { puts $summary "removed $name [lindex [dict get $released $name] 0]" }
foreach name $fill_removed { puts $summary "fill_removed $name" }
foreach name $rerouted { puts $summary "rerouted $name" }
close $summary

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/6_eco.spef
puts "after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
foreach register $eco_registers {
  report_checks -path_delay max -to [get_pins $register/D] -format full_clock_expanded > $eco_dir/6_eco.changed_setup.rpt
  report_checks -path_delay min -to [get_pins $register/D] -format full_clock_expanded > $eco_dir/6_eco.changed_hold.rpt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} > $eco_dir/6_eco.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $eco_dir/6_eco.hold.rpt
