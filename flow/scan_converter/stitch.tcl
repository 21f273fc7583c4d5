# Top level scan chains, one clock each, stitched by location

set block [ord::get_db_block]
set stripe_width 8.0

# Clock of a flop
# The clock pin is traced back through buffers, inverters and clock gates
# to an input port or to the core clock mux. The core clock net also
# drives vox_clk, so output ports are passed by.
proc clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match u_clock_mux.* [$inst getName]]} { return core }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

# Chains by clock
# Chains 0 and 1 carry the core clock, chain 2 the reference clock and
# chain 3 the fabric clock.
set chains_of {core {0 1} ref_clk {2} s_axis_aclk {3}}
foreach source [dict keys $chains_of] { set members($source) {} }
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $chains_of $source]} { error "scan flop [$inst getName] has no known clock ($source)" }
  lassign [$inst getLocation] x y
  lappend members($source) [list $inst [dbu_to_um $x] [dbu_to_um $y]]
}

# Flops in vertical stripes, stripe by stripe in the given direction
# along x, alternately north and south within the stripes
proc snake {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set stripe [expr {int(floor($x / $::stripe_width))}]
    lappend keyed [list [expr {$direction * $stripe}] [expr {$stripe % 2 ? -$y : $y}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# Index of the flop nearest a port, passing by names that match a pattern
proc nearest_flop {order port_name skip} {
  lassign [[[ord::get_db_block] findBTerm $port_name] getFirstPinLocation] found px py
  set best 0
  set best_distance inf
  set index 0
  foreach inst $order {
    if {$skip eq "" || ![string match $skip [$inst getName]]} {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

foreach {source chains} $chains_of {
  # Each chain takes a band of equal count, north to south. It runs east
  # through the band's north half and back west through its south half,
  # so that both ends lie near the scan ports on the south edge of the
  # west strip.
  set flops [lsort -real -decreasing -index 2 $members($source)]
  set per_chain [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
  foreach chain $chains {
    set first [expr {[lsearch $chains $chain] * $per_chain}]
    set band [lrange $flops $first [expr {$first + $per_chain - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat [snake [lrange $band 0 [expr {$half - 1}]] 1] [snake [lrange $band $half end] -1]]

    # Ends next to the ports
    # The link from scan_in to the first flop is timed against the port's
    # input budget in every mode, so the chain starts at the flop nearest
    # its scan_in pin, and ends at the flop nearest its scan_out pin. A
    # synchronizer's first stage may not end a chain, since the scan output
    # would then follow a flop that can go metastable.
    set first [nearest_flop $order "scan_in\[$chain\]" {}]
    set order [concat [list [lindex $order $first]] [lreplace $order $first $first]]
    set last [nearest_flop [lrange $order 1 end] "scan_out\[$chain\]" *first_stage*]
    incr last
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} { error "scan_in\[$chain\] has no net" }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        $output connect $previous
      }
    }

    # The RTL ties the unused outputs low, possibly on one shared net, so
    # the port moves to a net of its own driven by a buffer.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    set out_net [odb::dbNet_create $block "scan_chain${chain}_out"]
    $port connect $out_net
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      set driver [[lindex [$tied getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
      odb::dbNet_destroy $tied
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    puts "scan chain $chain on $source: [llength $order] flops"
  }
}
