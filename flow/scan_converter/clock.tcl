# Top level clock tree

source flow/lib/setup.tcl
source flow/scan_converter/setup.tcl
open_stage scan_converter 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook clock

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -max_skew $clock_max_skew

# Leaf buffers in their sinks' regions
# The placer keeps cells of no region out of every region. The leaf buffer
# of 30 combine registers in the east strip was legalized 63 um west of
# them, and its net reached 77 ps of slew at TT. A leaf buffer whose sinks
# all stand in one region joins that region before the buffers are
# legalized. Buffers higher in the tree stay free.
set block [ord::get_db_block]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getRegion] ne "NULL" || ![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set regions {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match clkbuf_* [$load getName]]} { set regions none; break }
    set region [$load getRegion]
    lappend regions [expr {$region eq "NULL" ? "none" : [$region getName]}]
  }
  set regions [lsort -unique $regions]
  if {[llength $regions] == 1 && $regions ne "none"} { lappend taken $inst [$block findRegion $regions] }
}
foreach {inst region} $taken { $region addInst $inst }
puts "leaf buffers joined to their sinks' region: [expr {[llength $taken] / 2}]"

# Tree cells near their loads
# The tree builder legalizes its buffers itself, and the east strip's
# regions and the blockage over the channel's east mouth keep cells of no
# region out. So the root buffers of the combine's gated trees stood at the
# mouth's west end, 65 um west of their gates and loads, and those of the
# output FIFO's entries at the FIFO region's west edge, up to 110 um from
# their far leaves; their nets reached 58 to 108 ps of slew at TT on the
# routed top, while every clock net that reached 60 um or less stayed at
# 45 ps. From the leaves up, a tree buffer or clock gate moves to the centre
# of its loads' box where that shortens its net's reach by more than 15 um,
# and a buffer joins the region that the centre stands in; the legalizer
# then places it there. A cell behind another tree cell moves only where
# its input net then reaches no farther than before or than 55 um. One
# behind the clock mux or a port, which stay, moves only where the longer
# of its own net's and its input net's reach gets shorter so.
proc clock_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc farthest_load {point loads} {
  set farthest 0
  foreach load $loads {
    set distance [expr {abs([lindex $point 0] - [lindex $load 0]) + abs([lindex $point 1] - [lindex $load 1])}]
    set farthest [expr {max($farthest, $distance)}]
  }
  return $farthest
}

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc tree_input {inst} {
  $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc is_tree_cell {inst} {
  expr {[string match clkbuf_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]}
}

proc tree_depth {inst} {
  if {[info exists ::tree_depths($inst)]} { return $::tree_depths($inst) }
  set depth 0
  set net [[tree_output $inst] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_tree_cell $load]} { set depth [expr {max($depth, [tree_depth $load] + 1)}] }
    }
  }
  set ::tree_depths($inst) $depth
  return $depth
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { lappend region_boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[is_tree_cell $inst] && [tree_output $inst] ne "NULL"} { lappend tree_buffers [list $inst [tree_depth $inst]] }
}
set clock_buffer_gain [expr {round(15.0 * $dbu)}]
set clock_input_reach [expr {round(55.0 * $dbu)}]
set moved 0
foreach entry [lsort -integer -index 1 $tree_buffers] {
  set inst [lindex $entry 0]
  set net [[tree_output $inst] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads {}
  set blocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} { set blocked 1 }
    lappend loads [clock_point [$iterm getInst]]
  }
  if {$blocked || ![llength $loads]} continue
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  set input [[tree_input $inst] getNet]
  set driver ""
  set others {}
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    if {[$iterm getInst] ne $inst} { lappend others [clock_point [$iterm getInst]] }
  }
  if {$driver eq "" || [llength [$input getBTerms]]} continue
  set before [farthest_load [clock_point $inst] $loads]
  set after [farthest_load $centre $loads]
  set origin [clock_point $driver]
  set input_before [farthest_load $origin [concat $others [list [clock_point $inst]]]]
  set input_after [farthest_load $origin [concat $others [list $centre]]]
  if {[is_tree_cell $driver]} {
    if {$input_after > max($input_before, $clock_input_reach)} continue
  } else {
    set before [expr {max($before, $input_before)}]
    set after [expr {max($after, $input_after)}]
  }
  if {$before - $after <= $clock_buffer_gain} continue
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] [expr {[lindex $centre 1] - [$master getHeight] / 2}]
  foreach box $region_boxes {
    lassign $box region x1 y1 x2 y2
    if {[lindex $centre 0] >= $x1 && [lindex $centre 0] < $x2 && [lindex $centre 1] >= $y1 && [lindex $centre 1] < $y2} {
      if {[$inst getRegion] eq "NULL"} { $region addInst $inst }
      break
    }
  }
  incr moved
}
puts "tree buffers moved to their loads: $moved"

# Clock gate sizes
# Sign-off limits the clock slew at register and gate pins to 60 ps at TT.
# Repair before the tree sizes some clock gates up to the DC variants, whose
# CLK pin is 6.4 fF against 2.4 fF for ICGx4, and a leaf of nine of them
# reached 63 ps at TT. With the tree built below each gate, ICGx4 drives its
# branch as well, so the DC gates go back to it.
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^ICGx(6p67|8)DC_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$vt]
    incr resized
  }
}
puts "DC clock gates back to ICGx4: $resized"

# The tree builder left some of the combine's stage gates driving their 31
# registers with no buffer below them, and on the routed top those
# registers read 52.8 ps of slew at TT against 50. A gate that drives more
# than 16 registers directly takes ICGx5, whose clock pin loads its leaf as
# ICGx4 does.
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^ICGx4_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![is_tree_cell [$iterm getInst]]} { incr sinks }
  }
  if {$sinks <= 16} continue
  $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_$vt]
  incr resized
}
puts "clock gates that drive over 16 registers directly, sized up to ICGx5: $resized"

# Long nets left
# Some nets still reach far after the moves: the core and fabric roots run
# 140 um to their first tree buffer, and some nets of the core tree join
# leaf buffers 120 um apart or run from the channel into the east strip.
# On the routed top those read 52 to 66 ps at TT. A net whose loads are all
# buffers and gates and that reaches more than 65 um is split: its loads
# are grouped around the farthest one, and every group gets a buffer at its
# median or, where that lies beyond the reach, a repeater on the way to it,
# whose own net is split again. Every load of the net gets one new buffer,
# which takes about the time that the long wire loses. Nets into the blocks
# and the PLL are left as built.
proc clock_net_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_net_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc median_point {points} {
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set middle [expr {[llength $points] / 2}]
  list [lindex $xs $middle] [lindex $ys $middle]
}

proc add_reach_buffer {net loads point} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_root_buffer]
  set name [format "clkbuf_reach_%d" $::reach_buffers]
  incr ::reach_buffers
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block clknet_reach_[expr {$::reach_buffers - 1}]]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  $buffer setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $out
}

# A repeater stands on rows and off the blocks and macros. The way to the
# load goes first along x or first along y, and the repeater takes the
# farthest point on a row within the reach and beyond a quarter of it,
# searched a row height at a time, then up to 12 um to either side of the
# way; with none, the
# repeater stands beside its driver and drives the long wire alone. The
# floorplan's repeater bays give the vertical channel rows for them.
set ::block_boxes {}
set ::row_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  lappend ::row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc placeable {point} {
  lassign $point x y
  foreach box $::block_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 0 }
  }
  foreach box $::row_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}

# The farthest point on a row along either way, from the reach back to a
# quarter of it, in steps of a row
proc repeater_point {origin target reach} {
  lassign $origin x0 y0
  lassign $target x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set sx [expr {$dx < 0 ? -1 : 1}]
  set sy [expr {$dy < 0 ? -1 : 1}]
  set row [expr {round(0.27 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  for {set step $reach} {$step >= $reach / 4} {incr step -$row} {
    set along [expr {min($step, abs($dx))}]
    set x_first [list [expr {$x0 + $sx * $along}] [expr {$y0 + $sy * min($step - $along, abs($dy))}]]
    set along [expr {min($step, abs($dy))}]
    set y_first [list [expr {$x0 + $sx * min($step - $along, abs($dx))}] [expr {$y0 + $sy * $along}]]
    foreach point [list $x_first $y_first] {
      if {[placeable $point]} { return $point }
    }
  }
  # Off the way: up to 12 um to either side of the leg that the point
  # stands on, as where the way runs along a block's edge into a channel
  set um [[ord::get_db_tech] getDbUnitsPerMicron]
  for {set step $reach} {$step >= $reach / 4} {incr step -$row} {
    set along [expr {min($step, abs($dx))}]
    set x_first [list [expr {$x0 + $sx * $along}] [expr {$y0 + $sy * min($step - $along, abs($dy))}] [expr {$step > abs($dx) ? "x" : "y"}]]
    set along [expr {min($step, abs($dy))}]
    set y_first [list [expr {$x0 + $sx * min($step - $along, abs($dx))}] [expr {$y0 + $sy * $along}] [expr {$step > abs($dy) ? "y" : "x"}]]
    foreach entry [list $x_first $y_first] {
      lassign $entry x y shift
      for {set offset $um} {$offset <= 12 * $um} {incr offset $um} {
        foreach sign {1 -1} {
          set point [expr {$shift eq "x" ? [list [expr {$x + $sign * $offset}] $y] : [list $x [expr {$y + $sign * $offset}]]}]
          if {[placeable $point]} { return $point }
        }
      }
    }
  }
  return $origin
}

proc split_clock_net {net reach depth} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} return
    lappend loads [list $iterm [clock_net_point $inst]]
  }
  if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} return
  set origin [clock_net_point $driver]
  set farthest 0
  foreach load $loads { set farthest [expr {max($farthest, [clock_net_distance $origin [lindex $load 1]])}] }
  # A clock gate drives like a small buffer, so its net gets a shorter reach.
  if {[string match ICG* [[$driver getMaster] getName]]} { set reach [expr {min($reach, $::gate_net_reach)}] }
  if {$farthest <= $reach} return
  if {$depth >= 6} {
    puts "clock net [$net getName] still reaches [dbu_to_um $farthest] um after $depth splits"
    return
  }
  # Groups around the farthest load left
  set left [lsort -integer -decreasing -index 2 [lmap load $loads { list {*}$load [clock_net_distance $origin [lindex $load 1]] }]]
  set groups {}
  while {[llength $left]} {
    set seed [lindex $left 0 1]
    set group {}
    set rest {}
    foreach load $left {
      if {[clock_net_distance $seed [lindex $load 1]] <= $reach} { lappend group $load } else { lappend rest $load }
    }
    lappend groups $group
    set left $rest
  }
  # Each group gets a buffer at its median, or, where that lies beyond the
  # reach of the driver, a repeater at the reach on the way to it.
  foreach group $groups {
    set target [median_point [lmap load $group { lindex $load 1 }]]
    set length [clock_net_distance $origin $target]
    if {$length <= $reach} {
      set point $target
    } else {
      set point [repeater_point $origin $target $reach]
    }
    set out [add_reach_buffer $net [lmap load $group { lindex $load 0 }] $point]
    if {$point ne $origin} { split_clock_net $out $reach [expr {$depth + 1}] }
  }
}

set clock_net_reach 65.0
# An ICGx4 that drove eight leaf buffers over 97 um of the east strip,
# 55 um at most from each, gave them 52.6 ps at TT and 72 ps at SS.
set ::gate_net_reach [expr {round(40.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set ::reach_buffers 0
set reach [expr {round($clock_net_reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} { lappend clock_nets $net }
}
foreach net $clock_nets { split_clock_net $net $reach 0 }
global_connect
puts "buffers added for the reach of clock nets ($clock_net_reach um): $::reach_buffers"

# A tree buffer that still drives over 40 um becomes the root buffer's
# size: a BUFx6f of the reference tree with 130 um of wire gave its loads
# 50.5 ps at TT.
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] eq $clock_root_buffer} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [clock_point [$iterm getInst]] }
  }
  if {![llength $loads] || [farthest_load [clock_point $inst] $loads] <= round(40.0 * $dbu)} continue
  $inst swapMaster [[ord::get_db] findMaster $clock_root_buffer]
  incr resized
}
puts "tree buffers with long nets sized up to $clock_root_buffer: $resized"
detailed_placement


# Forwarded clock
# The RTL drives vox_clk from the root of the core tree, which is 300 um
# from the east edge. The port moves to a twin of the leaf buffer that
# clocks the voxel port flops, fed from the same net and placed beside it,
# so that it follows their clock arrival at every corner. A buffer behind
# the leaf put the port 23 to 38 ps after the flops at SS.
set block [ord::get_db_block]
set port [$block findBTerm vox_clk]
set port_flop ""
foreach inst [$block getInsts] {
  if {[string match {u_voxel_port.vox_valid*} [$inst getName]]} { set port_flop $inst }
}
if {$port_flop eq ""} { error "no voxel port flop for vox_clk to follow" }
set leaf [[$port_flop findITerm CLK] getNet]
set leaf_buffer ""
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
}
if {$leaf_buffer eq "" || [$leaf_buffer findITerm A] eq "NULL"} { error "the voxel port flops' leaf net has no buffer" }
set branch [[$leaf_buffer findITerm A] getNet]

# The tree builder once spread the 27 port flops over three leaves, 20 and
# 41 ps apart at SS, with spare flops among them in the port's region, and
# the forwarded clock then stood 36.6 ps from the farthest. The port flops
# get a leaf of their own, a twin of vox_valid's leaf buffer on the same
# branch, beside them.
set port_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_voxel_port\.vox_(data|valid|row_end|vol_end|row_y|row_z)} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend port_flops $inst
  }
}
set port_leaf [odb::dbNet_create $block clknet_voxel_port]
$port_leaf setSigType CLOCK
set port_leaf_buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_voxel_port]
[$port_leaf_buffer findITerm A] connect $branch
[$port_leaf_buffer findITerm Y] connect $port_leaf
set xs {}
set ys {}
foreach flop $port_flops {
  set clock_pin [$flop findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $port_leaf
  lappend xs [lindex [clock_point $flop] 0]
  lappend ys [lindex [clock_point $flop] 1]
}
set master [$port_leaf_buffer getMaster]
$port_leaf_buffer setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$master getWidth] / 2}] \
  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
$port_leaf_buffer setPlacementStatus PLACED
puts "voxel port flops on a leaf of their own: [llength $port_flops]"

# The registers that vox_ready reaches, other than the output flops, are
# voxel port flops too, and the forwarded clock must follow them as well.
# Left to the tree builder, the 27 skid registers stood up to 49 ps before
# the mean register arrival at SS. They get a leaf of their own, another
# twin of vox_valid's leaf buffer on the same branch, beside them. The
# registers are found by following vox_ready forward through combinational
# cells to the first clocked cell on each path; one behind a clock gate
# keeps its gate.
set ready_nets [list [[$block findBTerm vox_ready] getNet]]
set ready_seen {}
set ready_flops {}
while {[llength $ready_nets]} {
  set net [lindex $ready_nets 0]
  set ready_nets [lrange $ready_nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      if {$inst in $port_flops || $inst in $ready_flops} continue
      set clock_net [[$inst findITerm CLK] getNet]
      set gated 0
      foreach clock_iterm [$clock_net getITerms] {
        if {[$clock_iterm isOutputSignal] && [regexp {^ICG} [[[$clock_iterm getInst] getMaster] getName]]} { set gated 1 }
      }
      if {!$gated} { lappend ready_flops $inst }
      continue
    }
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      if {[[$out getNet] getName] in $ready_seen} continue
      lappend ready_seen [[$out getNet] getName]
      lappend ready_nets [$out getNet]
    }
  }
}
if {![llength $ready_flops]} { error "vox_ready reaches no register off the port leaf" }
set ready_leaf [odb::dbNet_create $block clknet_voxel_ready]
$ready_leaf setSigType CLOCK
set ready_leaf_buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_voxel_ready]
[$ready_leaf_buffer findITerm A] connect $branch
[$ready_leaf_buffer findITerm Y] connect $ready_leaf
set xs {}
set ys {}
set old_leaves {}
foreach flop $ready_flops {
  set clock_pin [$flop findITerm CLK]
  lappend old_leaves [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $ready_leaf
  lappend xs [lindex [clock_point $flop] 0]
  lappend ys [lindex [clock_point $flop] 1]
}
# A leaf buffer left with no load goes with its net.
foreach net [lsort -unique $old_leaves] {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads == 0 && $driver ne "" && [string match clkbuf_* [$driver getName]]} {
    puts "removed unloaded leaf buffer [$driver getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
$ready_leaf_buffer setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$master getWidth] / 2}] \
  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
$ready_leaf_buffer setPlacementStatus PLACED
puts "vox_ready registers on a leaf of their own: [llength $ready_flops]"
set root_net [$port getNet]
$port disconnect
# The port buffer that placement put on vox_clk would be left driving
# nothing, a dead load on its leaf net, so it goes with its net. Otherwise
# the port's own net keeps the port's name in the netlist and parasitics.
set port_buffer ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
}
if {[llength [$root_net getITerms]] == 1 && $port_buffer ne "" && [regexp {^BUF} [[$port_buffer getMaster] getName]]} {
  puts "removed port buffer [$port_buffer getName]"
  odb::dbInst_destroy $port_buffer
  odb::dbNet_destroy $root_net
} else {
  $root_net rename clk_core_root
}
set forwarded [odb::dbNet_create $block vox_clk]
$forwarded setSigType CLOCK
$port connect $forwarded
set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] vox_clk_buffer]
[$buffer findITerm A] connect $branch
[$buffer findITerm Y] connect $forwarded
lassign [$port_leaf_buffer getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
global_connect
detailed_placement

# Port budgets follow the built tree
set ::clock_tree_built 1
read_constraints scan_converter
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
# Estimated slew at the clock pins of the tree, worst first
set clock_slews {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} { lappend clock_slews [list $slew [get_full_name $pin] [$net getName]] }
  }
}
set clock_slews [lsort -real -decreasing -index 0 $clock_slews]
set over 0
foreach entry $clock_slews { if {[lindex $entry 0] > 50.0} { incr over } }
puts "estimated clock slew over 50 ps at slow: $over of [llength $clock_slews] pins"
foreach entry [lrange $clock_slews 0 14] { puts [format "estimated clock slew %6.1f ps at %s on %s" {*}$entry] }
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
set reports build/scan_converter
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} > $reports/4_cts.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/4_cts.hold.rpt

# Clock arrival at the blocks and the forwarded clock against its flops
foreach scene {slow fast} {
  foreach pin [concat [get_pins {u_map/clk u_plane*/clk}] [get_ports vox_clk] [get_pins -of_objects [get_cells [$port_flop getName]] -filter "name == CLK"]] {
    puts "clock arrival at [get_full_name $pin], $scene"
    report_arrival -scene $scene $pin
  }
}
set stage 4_cts
source flow/scan_converter/boundary.tcl
save_stage scan_converter 4_cts 1
