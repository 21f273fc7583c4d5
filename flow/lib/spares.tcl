# Spare groups on a grid over the level's standard-cell area
#
# Sourced once after placement, and again with spare_topup set after the
# route stage's repair, which adds groups only where the repair's new logic
# stands farther than spare_topup_distance from every group.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height_dbu [expr {round(0.27 * $dbu)}]

# Room for a group
# A group stands on rows only, so it stays out of macro halos and the
# channels that cut_rows emptied. Repeater bays, hard blockages and the
# level's own clear boxes are taken off every row.
set blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $spare_clear {
  lappend blocked [lmap value $box { expr {round($value * $dbu)} }]
}

set group_masters {}
set group_width 0
foreach {kind master count} $spare_group {
  set cell [[ord::get_db] findMaster ${master}_ASAP7_75t_R]
  if {$cell eq "NULL"} { error "no master ${master}_ASAP7_75t_R for spare $kind" }
  for {set index 0} {$index < $count} {incr index} {
    set name [expr {$count > 1 ? "${kind}_$index" : $kind}]
    lappend group_masters $name $cell
    incr group_width [$cell getWidth]
  }
}
foreach {name master} $spare_ties {
  set cell [[ord::get_db] findMaster ${master}_ASAP7_75t_R]
  lappend group_masters $name $cell
  incr group_width [$cell getWidth]
}
# Two rows of cells, with room on either side for the legalizer
set group_span [expr {$group_width / 2 + round(2.0 * $dbu)}]

set spans {}
foreach row [$block getRows] {
  if {[string match bay_row_* [$row getName]]} continue
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach cut $blocked {
    lassign $cut x1 y1 x2 y2
    if {$y2 <= [$box yMin] || $y1 >= [$box yMax]} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece a b
      if {$x2 <= $a || $x1 >= $b} { lappend kept $piece; continue }
      if {$x1 > $a} { lappend kept [list $a $x1] }
      if {$x2 < $b} { lappend kept [list $x2 $b] }
    }
    set pieces $kept
  }
  foreach piece $pieces {
    lassign $piece a b
    if {$b - $a >= $group_span} { lappend spans [list $a $b [$box yMin]] }
  }
}
if {![llength $spans]} { error "no row has room for a spare group" }

# Nearest point with room for a group, as the group's lower left corner
proc spare_room {x y} {
  set best {}
  set best_distance inf
  foreach span $::spans {
    lassign $span a b row_y
    set left [expr {round(min(max($x - $::group_span / 2, $a), $b - $::group_span))}]
    set distance [expr {hypot($left + $::group_span / 2 - $x, $row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $left $row_y]
    }
  }
  return $best
}

# Logic cells
# Cells that compute, at their legal places, decide which squares of the
# grid need a group. Buffers, clock cells, taps and ties need no spare
# beside them.
proc is_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  if {[string match spare_g* [$inst getName]]} { return 0 }
  expr {![regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO|BUF|HB|ICG)} [$master getName]]}
}
set topup [expr {[info exists spare_topup] && $spare_topup}]

if {$topup} {
  # Groups already placed, as boxes, and the next free group number
  set boxes {}
  set next_group 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> number]} continue
    set box [$inst getBBox]
    if {[dict exists $boxes $number]} {
      lassign [dict get $boxes $number] x1 y1 x2 y2
      dict set boxes $number [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
      dict set boxes $number [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set next_group [expr {max($next_group, $number + 1)}]
  }
  if {![dict size $boxes]} { error "no spare group to top up" }
  set boxes [dict values $boxes]
  proc box_distance {box x y} {
    lassign $box x1 y1 x2 y2
    expr {hypot(max($x1 - $x, 0, $x - $x2), max($y1 - $y, 0, $y - $y2))}
  }
  # A logic cell, clock cells left out, farther than the top-up distance
  # from every group gets a group at the nearest room, which then counts
  # for the cells after it.
  set topup_distance [expr {$spare_topup_distance * $dbu}]
  set sites {}
  set filled 0
  foreach inst [$block getInsts] {
    if {![is_logic_cell $inst]} continue
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_cell 1 }
    }
    if {$clock_cell} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest inf
    foreach group_box $boxes {
      set nearest [expr {min($nearest, [box_distance $group_box $x $y])}]
      if {$nearest <= $topup_distance} break
    }
    if {$nearest <= $topup_distance} continue
    lassign [spare_room $x $y] left row_y
    lappend sites [list [list $left $row_y] NULL]
    lappend boxes [list $left $row_y [expr {$left + $group_width / 2}] [expr {$row_y + 2 * $row_height_dbu}]]
    incr filled
    puts "spare top-up: [$inst getName] ([[$inst getMaster] getName]) stood [format %.2f [expr {$nearest / $dbu}]] um from every group"
  }
} else {
  set next_group 0
  set core [$block getCoreArea]
  set pitch [expr {round($spare_pitch * $dbu)}]
  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
  set logic {}
  foreach inst [$block getInsts] {
    if {![is_logic_cell $inst]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($columns - 1, max(0, int(floor(double($x - [$core xMin]) / $pitch))))}]
    set row [expr {min($rows - 1, max(0, int(floor(double($y - [$core yMin]) / $pitch))))}]
    lappend members($column,$row) [list $x $y]
    lappend logic [list $x $y $column $row]
  }

  # Grid squares and their groups
  # A square that holds logic gets a group at the room nearest the centre of
  # that logic, which in the top's narrow strips and channels lies well off
  # the square's own centre. At the top, a group whose point lies in a
  # placement region joins that region, so that the region's logic has
  # spares inside it.
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {![info exists members($column,$row)]} continue
      set xs [lmap member $members($column,$row) { lindex $member 0 }]
      set ys [lmap member $members($column,$row) { lindex $member 1 }]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set region NULL
      foreach candidate [$block getRegions] {
        if {[$candidate getName] in $spare_regions_kept_clear} continue
        foreach box [$candidate getBoundaries] {
          if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set region $candidate }
        }
      }
      set grid_site($column,$row) [llength $sites]
      lappend sites [list [spare_room $x $y] $region]
    }
  }

  # Logic that the grid misses
  # A logic cell farther than the fill distance from every group, as at the
  # corner of a square whose logic lies mostly elsewhere, gets a group at the
  # nearest room.
  set fill_distance [expr {$spare_fill_distance * $dbu}]
  set filled 0
  proc spare_distance {site x y} {
    lassign [lindex $site 0] left row_y
    expr {hypot($left + $::group_span / 2 - $x, $row_y - $y)}
  }
  foreach cell $logic {
    lassign $cell x y column row
    if {[spare_distance [lindex $sites $grid_site($column,$row)] $x $y] <= $fill_distance} continue
    set nearest inf
    foreach site $sites {
      set nearest [expr {min($nearest, [spare_distance $site $x $y])}]
      if {$nearest <= $fill_distance} break
    }
    if {$nearest <= $fill_distance} continue
    # A cell whose nearest room is no nearer than a group already there
    # adds none.
    set site [list [spare_room $x $y] NULL]
    if {[spare_distance $site $x $y] >= $nearest - 1.0 * $dbu} continue
    lappend sites $site
    incr filled
  }

}

# Cells, ties and clock
# Each spare flop is clocked by the level's ungated core clock from the
# start, so that the tree balances it like any other ungated sink.
lassign $spare_clock kind name pin
if {$kind eq "port"} {
  set clock_net [[$block findBTerm $name] getNet]
} else {
  set clock_net [[[$block findInst $name] findITerm $pin] getNet]
}
if {$clock_net eq "NULL"} { error "no spare clock net at $spare_clock" }

# After the clock tree, a top-up group's flops take the leaf net of the
# nearest register clocked from that net through buffers alone, not the
# root net, which would load the built tree at its root.
proc ungated_leaf {flop root} {
  set net [[$flop findITerm CLK] getNet]
  set leaf $net
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    if {$net eq $root} { return $leaf }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
proc nearest_leaf {x y root} {
  set best ""
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [string match spare_g* [$inst getName]]} continue
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] fx fy
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    if {$distance >= $best_distance} continue
    set leaf [ungated_leaf $inst $root]
    if {$leaf eq ""} continue
    set best $leaf
    set best_distance $distance
  }
  if {$best eq ""} { error "no register near ($x, $y) on the ungated core clock" }
  return $best
}

set group $next_group
set spare_cells 0
foreach site $sites {
  lassign $site place region
  lassign $place left row_y
  set prefix spare_g${group}_
  set group_clock [expr {$topup ? [nearest_leaf $left $row_y $clock_net] : $clock_net}]
  set nets [dict create]
  # Tie nets named apart from their cells, since a netlist whose net and
  # instance share a name is refused by some readers
  dict set nets tiehi [odb::dbNet_create $block ${prefix}high]
  dict set nets tielo [odb::dbNet_create $block ${prefix}low]
  set x $left
  set y $row_y
  set half [expr {$group_width / 2}]
  set placed 0
  foreach {name master} $group_masters {
    set inst [odb::dbInst_create $block $master ${prefix}$name]
    if {$placed >= $half && $y == $row_y} {
      set x $left
      set y [expr {$row_y + $row_height_dbu}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    incr placed [$master getWidth]
    if {$region ne "NULL"} { $region addInst $inst }
    incr spare_cells

    foreach iterm [$inst getITerms] {
      set term [$iterm getMTerm]
      if {[$term getSigType] in {POWER GROUND}} continue
      if {[$term getIoType] eq "OUTPUT"} {
        if {$name in {tiehi tielo}} { $iterm connect [dict get $nets $name] }
        continue
      }
      if {[$term getName] eq "CLK"} {
        $iterm connect $group_clock
      } elseif {[regsub {_[0-9]+$} $name {}] in $spare_tied_high} {
        $iterm connect [dict get $nets tiehi]
      } else {
        $iterm connect [dict get $nets tielo]
      }
    }
    if {![string match dff* $name]} { $inst setDoNotTouch 1 }
  }
  dict for {tie net} $nets { $net setDoNotTouch 1 }
  incr group
}
global_connect
if {$topup} {
  puts "spare top-up: [expr {$group - $next_group}] groups added, $spare_cells cells"
} else {
  puts "spare groups: $group on a $spare_pitch um grid ($filled filled in), $spare_cells cells"
}
