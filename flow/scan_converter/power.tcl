# Top level power grid

set block [ord::get_db_block]
foreach {name type} {VDDPLL POWER VSSPLL GROUND} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern {.*} -pin_pattern {^VDDPLL$} -power
add_global_connection -net VSSPLL -inst_pattern {.*} -pin_pattern {^VSSPLL$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDPLL VSSPLL}

# Core grid
# Rails and M5/M6 straps match the partitions' own, so the top's areas
# look like a block to the router. M7 straps run over everything and land
# on the partitions' M6 strap pins. M8 and M9 form the mesh that the feed
# points sit on. With the blocks' own power added at their pins, 1.6 um
# straps at 20 and 40 um dropped 5.7% on VDD and 10.5% on VSS, most of it
# along M9 and M8. The mesh now uses the layers' widest straps, 2 um, at
# 12 um on M8 and at a third of the feed pitch on M9, so that every third
# M9 strap of a net carries a column of feed points.
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
# The M9 spacing rounds down to the manufacturing grid, or the pair no longer
# fits its pitch.
set m9_spacing [expr {floor(($m9_pitch / 2 - $m9_width) * 250) / 250.0}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -nets {VDD VSS} -width $m5_width -spacing 0.216 -pitch $m5_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -nets {VDD VSS} -width $m6_width -spacing 0.352 -pitch $m6_pitch -offset 2.0
add_pdn_stripe -grid core -layer M7 -nets {VDD VSS} -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -nets {VDD VSS} -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -nets {VDD VSS} -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $feed_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the kit's cut spacing (V6 and V7
# want 45 nm between cuts, V8 57 nm), so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their M6 strap pins are joined from the M7 straps above.
define_pdn_grid -macro -name partitions -cells plane_part -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08

# Map engine
# The engine stops at M5 with vertical straps, so horizontal M6 straps
# cross it here and join its M5 below and the M7 straps above.
define_pdn_grid -macro -name engine -cells map_engine -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid engine -layer M6 -nets {VDD VSS} -width $m6_width -spacing 0.352 -pitch $m6_pitch -offset 2.0
add_pdn_connect -grid engine -layers {M5 M6}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.08

# Elevation table
# Its M4 supply pins are crossed by M5 straps, which the core's M6 straps tie
# to M7. With only the core's 0.12 um M5 straps at 5.4 um, the table dropped
# 3.1% at its pins, most of it along the M5 straps, so the table's grid adds
# wide M5 straps halfway between the core's. Own M6 straps with their own
# V6 cuts put those cuts too close to the core's (16 cut spacing faults at
# the router).
define_pdn_grid -macro -name table -cells fakeram7_128x64 -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid table -layer M5 -nets {VDD VSS} -width $table_m5_width -spacing 0.216 -pitch $m5_pitch -offset [expr {1.2 + $m5_pitch / 2}]
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}

# PLL supply
# VDDPLL and VSSPLL get a stack of their own over the PLL, from its M6
# pins up to the M9 straps that carry its two dedicated feed points. The core
# mesh stays out of the keep-out on these layers.
define_pdn_grid -macro -name pll -cells imaging_pll -voltage_domains CORE -grid_over_boundary -halo $pll_halo
add_pdn_stripe -grid pll -layer M7 -nets {VDDPLL VSSPLL} -width $m7_width -spacing 1.456 -pitch 4.0 -offset 1.0
add_pdn_stripe -grid pll -layer M8 -nets {VDDPLL VSSPLL} -width $pll_strap_width -spacing 3.4 -pitch 10.0 -offset 1.5
add_pdn_stripe -grid pll -layer M9 -nets {VDDPLL VSSPLL} -width $pll_strap_width -spacing 10.4 -pitch 24.0 -offset 1.2
add_pdn_connect -grid pll -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid pll -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

# The core straps on M5 and M6 must stay out of the PLL's keep-out, where
# its M6 supply pins and M5 signal pins lie. Obstructions on those layers
# hold pdngen off and are taken away again, so that signals can still
# reach the PLL's pins.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pll_box [[[ord::get_db_block] findInst [instances_of imaging_pll]] getBBox]
set held_off {}
foreach layer_name {M5 M6} {
  lappend held_off [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    [expr {[$pll_box xMin] - round($pll_halo * $dbu)}] [expr {[$pll_box yMin] - round($pll_halo * $dbu)}] \
    [expr {[$pll_box xMax] + round($pll_halo * $dbu)}] [expr {[$pll_box yMax] + round($pll_halo * $dbu)}]]
}
pdngen
foreach obstruction $held_off { odb::dbObstruction_destroy $obstruction }

# Feed points
# The core nets get an interleaved array on every third of their M9 straps.
# The VSS columns lie half a feed pitch east of the VDD columns, and their
# points half a pitch north of the VDD points, so that the two nets form a
# checkerboard of 20 um steps. The array starts 20 um into the core, which
# puts a VDD column beside the elevation table at the east edge. The PLL pair gets one point each at the north end of its
# strap. Each point is also a small supply pin of the top, so that the
# grid checks see where current enters, and the list is written for the
# sign-off power settings.
proc strap_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
      lappend boxes [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] { dbu_to_um $value }]
    }
  }
  return $boxes
}

set feeds {}
set straps_per_column [expr {round($feed_pitch / $m9_pitch)}]
foreach {net_name offset column} [list VDD 0.0 0 VSS [expr {$feed_pitch / 2}] [expr {$straps_per_column / 2}]] {
  set columns [lsort -real -unique [lmap box [strap_boxes $net_name M9] { expr {([lindex $box 0] + [lindex $box 2]) / 2} }]]
  foreach box [strap_boxes $net_name M9] {
    lassign $box x1 y1 x2 y2
    if {[lsearch -real $columns [expr {($x1 + $x2) / 2}]] % $straps_per_column != $column} continue
    for {set y [expr {$feed_pitch / 2 + $offset}]} {$y < $y2 - 1.0} {set y [expr {$y + $feed_pitch}]} {
      if {$y > $y1 + 1.0} { lappend feeds $net_name [expr {($x1 + $x2) / 2}] $y }
    }
  }
}
foreach net_name {VDDPLL VSSPLL} {
  set boxes [strap_boxes $net_name M9]
  if {![llength $boxes]} { error "no M9 strap on $net_name" }
  lassign [lindex $boxes 0] x1 y1 x2 y2
  lappend feeds $net_name [expr {($x1 + $x2) / 2}] [expr {$y2 - 1.0}]
}

set half [expr {round(0.8 * $dbu)}]
set m9 [[ord::get_db_tech] findLayer M9]
foreach {net_name x y} $feeds {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  set pin [odb::dbBPin_create $bterm]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $pin setPlacementStatus FIRM
  lappend points($net_name) [format {["M9", %.3f, %.3f]} [dbu_to_um $x] [dbu_to_um $y]]
}

set channel [open build/scan_converter/power_sources.toml w]
puts $channel "\[power\]"
foreach net_name {VDD VSS VDDPLL VSSPLL} {
  puts $channel "sources.$net_name = \[[join $points($net_name) {, }]\]"
  puts "feed points $net_name: [llength $points($net_name)]"
}
close $channel
