# Stitch the scan flops into chains by location

set block [ord::get_db_block]
set stripe_width 8.0

# Chain members, west to east in vertical stripes, snaking north and south
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst [dbu_to_um $x] [dbu_to_um $y]]
}
if {[llength $flops] < $scan_chains} { error "only [llength $flops] scan flops for $scan_chains chains" }

# Chains split the block into bands of equal count, north to south, so that
# each chain is short and the bands see the same shift length. With the scan
# inputs and outputs on opposite halves of the edge (scan_route across) a
# chain runs from the input side to the output side. With both on one edge
# (out_and_back) it runs away from that edge in the band's north half and
# back in its south half.
set flops [lsort -real -decreasing -index 2 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $scan_chains))}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]
  set keyed {}
  set index 0
  foreach flop $band {
    lassign $flop inst x y
    set stripe [expr {int(floor($x / $stripe_width))}]
    set leg 0
    if {$scan_route eq "out_and_back"} {
      set stripe [expr {-$stripe}]
      if {$index >= $half} {
        set leg 1
        set stripe [expr {-$stripe}]
      }
    }
    set along [expr {($stripe + $leg) % 2 ? -$y : $y}]
    lappend keyed [list $leg $stripe $along $inst]
    incr index
  }
  set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]] { lindex $item 3 }]

  # Scan input port to the first flop
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$port_net eq "NULL"} { error "scan_in\[$chain\] has no net" }
  set previous $port_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $previous
    }
  }

  # Last flop to the scan output port through a buffer. The RTL ties the
  # port low, so its tie cell is removed first.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  puts "scan chain $chain: [llength $order] flops"
}

# The new buffers' supply pins
global_connect
