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
lassign [$leaf_buffer getLocation] x y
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
