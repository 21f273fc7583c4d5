# Forwarded clock against every voxel port flop, one corner a session: the
# flops that launch the voxel outputs and the registers that vox_ready reaches

source flow/lib/kit.tcl

set corner $::env(CORNER)
set limit_ps 30.0
set pll_tag [dict get {slow ss typical tt fast ff} $corner]

define_corners $corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_lef macros/imaging_pll.lef
foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
foreach lib $libs($corner) { read_liberty $lib }
read_liberty macros/imaging_pll_$pll_tag.lib
if {[llength $::env(BLOCK_LIBS)] != [llength $::env(BLOCK_LEFS)]} { error "a block has no timing view at $corner" }
foreach lib $::env(BLOCK_LIBS) { read_liberty $lib }
read_def $::env(DEF)

set ::constraint_mode func
read_sdc constraints/scan_converter.sdc
set_propagated_clock [all_clocks]

# Extracted wires when the top is routed, placement estimates otherwise
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set basis "extracted parasitics of $::env(SPEF)"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set basis "placement estimates (not a sign-off figure)"
}

# Voxel port flops
# Each voxel output is followed back through buffers and inverters to the
# flop that launches it.
set block [ord::get_db_block]
set flops {}
proc add_flop {name role} {
  global flops
  if {[dict exists $flops $name]} {
    dict set flops $name "[dict get $flops $name], $role"
  } else {
    dict set flops $name $role
  }
}
set launching 0
foreach port [get_ports {vox_data* vox_valid vox_row_end vox_vol_end vox_row_y* vox_row_z*}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set flop ""
  for {set step 0} {$step < 8 && $flop eq ""} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[$driver findITerm CLK] ne "NULL"} {
      set flop $driver
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$flop eq ""} { error "no flop found behind port [get_full_name $port]" }
  add_flop [$flop getName] [get_full_name $port]
  incr launching
}

# The registers that vox_ready reaches: its fan-out is followed forward
# through every combinational cell to the first clocked cell on each path.
# A clock gate on the way stands for the registers that it clocks, found
# through the clock buffers and inverters behind it.
proc clocked_by {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      lappend found {*}[clocked_by [[$inst findITerm GCLK] getNet]]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      if {[[$iterm getMTerm] getName] eq "CLK"} { lappend found $inst }
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      lappend found {*}[clocked_by [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
set ready_net [[$block findBTerm vox_ready] getNet]
if {$ready_net eq "NULL"} { error "vox_ready has no net" }
set nets [list $ready_net]
set seen_nets [dict create [$ready_net getName] 1]
set cone_cells 0
set ready_flops {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      foreach flop [clocked_by [[$inst findITerm GCLK] getNet]] { dict set ready_flops [$flop getName] 1 }
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      dict set ready_flops [$inst getName] 1
    } elseif {[[$inst getMaster] isBlock]} {
      error "vox_ready reaches the block pin [$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      incr cone_cells
      if {$cone_cells > 2000} { error "vox_ready's combinational fan-out exceeds 2000 cells" }
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal]} continue
        set next [$out getNet]
        if {$next eq "NULL" || [dict exists $seen_nets [$next getName]]} continue
        dict set seen_nets [$next getName] 1
        lappend nets $next
      }
    }
  }
}
if {![dict size $ready_flops]} { error "vox_ready reaches no register" }
foreach name [dict keys $ready_flops] { add_flop $name vox_ready }
puts [format "voxel port flops: %d launching outputs, %d reached from vox_ready through %d cells, %d in all" \
  $launching [dict size $ready_flops] $cone_cells [dict size $flops]]

# Arrivals of the rising edge, late and early
# The timing graph must exist before a pin's arrival is asked for, or the
# query crashes the timer.
report_worst_slack -max
proc arrivals {pin} {
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}
set port_pin [sta::get_port_pin_error pin [get_ports vox_clk]]
lassign [arrivals $port_pin] port_late port_early
if {$port_late eq "" || $port_early eq ""} { error "vox_clk has no clock arrival" }
puts [format "vox_clk arrival at %s: late %.1f ps, early %.1f ps, from %s" $corner $port_late $port_early $basis]

set worst 0.0
set worst_flop ""
dict for {name port} $flops {
  set pin [get_pins $name/CLK]
  if {[llength $pin] != 1} { error "no clock pin of $name" }
  lassign [arrivals $pin] late early
  if {$late eq "" || $early eq ""} { error "$name has no clock arrival" }
  set skew [expr {max(abs($port_late - $late), abs($port_early - $early))}]
  puts [format "  %-44s %-24s late %7.1f early %7.1f skew %5.1f ps" $name $port $late $early $skew]
  if {$skew >= $worst} {
    set worst $skew
    set worst_flop $name
  }
}

set verdict [expr {$worst <= $limit_ps ? "PASS" : "FAIL"}]
puts [format "forwarded clock skew %s %s: %.1f ps at %s over %d flops (limit %.0f ps)" \
  $corner $verdict $worst $worst_flop [dict size $flops] $limit_ps]
