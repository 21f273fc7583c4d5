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
# Rails and M6 straps match the partitions' own; the M5 pairs stand at
# twice the partition's pitch (specification, Grids). M7 straps run over
# everything and land on the partitions' M6 strap pins. M8 and M9 are a
# dense mesh under the bumps, derived in the specification's power grid
# section.
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -nets {VDD VSS} -width $m5_width -spacing 0.216 -pitch $m5_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -nets {VDD VSS} -width $m6_width -spacing 0.352 -pitch $m6_pitch -offset 2.0
add_pdn_stripe -grid core -layer M7 -nets {VDD VSS} -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -nets {VDD VSS} -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -nets {VDD VSS} -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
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
# wide M5 straps halfway between the core's. M6 over the table stays the
# core's: M6 straps of the table's own grid got a second V6 array from the
# core's connection where they crossed the core's M7 at the table's edge,
# offset from the first by a few nanometres, which broke the cut spacing.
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
# Core M6 straps end at the edge of their last M7 strap. Where that edge
# fell 56 nm short of a partition, the strap broke the spacing rule to the
# partition's pin strap of the same net; filling the gap touched the
# partition's obstruction instead. A band of 0.6 um on M6 beside each
# partition's west and east edges keeps the core's M6 straps back.
set m6_layer [[ord::get_db_tech] findLayer M6]
set band [expr {round(0.6 * $dbu)}]
foreach partition [instances_of plane_part] {
  set box [[$block findInst $partition] getBBox]
  lappend held_off [odb::dbObstruction_create $block $m6_layer [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]]
  lappend held_off [odb::dbObstruction_create $block $m6_layer [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]]
}
pdngen
foreach obstruction $held_off { odb::dbObstruction_destroy $obstruction }


# Feed pads
# The core nets are fed from 16 um bumps, VDD and VSS in a checkerboard of
# 40 um per rail. A bump contacts every strap of its own net that lies
# under it, so each such M9 strap gets a feed point at the bump's centre.
# Bumps that would cross the die edge or the PLL's keep-out are left out.
# The PLL pair gets one point each at the north end of its strap. Each
# point is also a small supply pin of the top, so that the grid checks see
# where current enters, and the list is written for the sign-off power
# settings.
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

set pll_box [[[ord::get_db_block] findInst [instances_of imaging_pll]] getBBox]
set pad_keepout [list [expr {[dbu_to_um [$pll_box xMin]] - $pll_halo}] [expr {[dbu_to_um [$pll_box yMin]] - $pll_halo}] \
  [expr {[dbu_to_um [$pll_box xMax]] + $pll_halo}] [expr {[dbu_to_um [$pll_box yMax]] + $pll_halo}]]
set half_pad [expr {$pad_size / 2}]
set feeds {}
set pads {}
foreach {net_name dx dy} [list VDD 0.0 0.0 VSS $pad_vss_dx $pad_vss_dy] {
  set straps [strap_boxes $net_name M9]
  for {set x [expr {$pad_x0 + $dx}]} {$x + $half_pad <= $die_width} {set x [expr {$x + $feed_pitch}]} {
    for {set y [expr {$pad_y0 + $dy}]} {$y + $half_pad <= $die_height} {set y [expr {$y + $feed_pitch}]} {
      lassign [list [expr {$x - $half_pad}] [expr {$y - $half_pad}] [expr {$x + $half_pad}] [expr {$y + $half_pad}]] px1 py1 px2 py2
      lassign $pad_keepout kx1 ky1 kx2 ky2
      if {$px1 < 0 || $py1 < 0 || ($px2 > $kx1 && $px1 < $kx2 && $py2 > $ky1 && $py1 < $ky2)} continue
      set contacts 0
      foreach box $straps {
        lassign $box x1 y1 x2 y2
        if {$x1 >= $px1 && $x2 <= $px2 && $y1 <= $y - 1.0 && $y2 >= $y + 1.0} {
          lappend feeds $net_name [expr {($x1 + $x2) / 2}] $y
          incr contacts
        }
      }
      if {$contacts} { lappend pads $net_name $x $y $contacts }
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
set channel [open build/scan_converter/bumps.csv w]
puts $channel "net,x_um,y_um,size_um,straps"
foreach {net_name x y contacts} $pads { puts $channel [format "%s,%.3f,%.3f,%.1f,%d" $net_name $x $y $pad_size $contacts] }
close $channel
puts "bumps: [expr {[llength $pads] / 4}]"
