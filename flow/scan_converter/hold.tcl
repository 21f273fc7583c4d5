# Hold ECO on the routed top by threshold swaps, one corner a session
#
# The flow's sessions load the slow and the fast corner together, and with
# both loaded the generated core clock's latency mixes them: on one routed
# layout they read hold at the voxel port 4.7 ps better than a session of
# the fast corner alone, as sign-off times it. This stage times each corner
# on its own. STEP=setup first speeds up ends near zero at SS, then writes
# each cell's setup slack at SS in every mode;
# STEP=hold swaps cells on paths under the hold margin at FF to a slower
# threshold flavour of the same outline and pins, so that no wire changes,
# and only cells with setup slack to spare; STEP=check fails where setup or
# hold at its own corner is under zero afterwards.

source flow/lib/setup.tcl
source flow/scan_converter/setup.tcl
set step $::env(STEP)
set database build/scan_converter/6_eco.odb
read_db $database
read_spef build/scan_converter/6_eco.spef
set ::clock_tree_built 1
set modes {func bypass shift}
set table build/scan_converter/6_eco.setup_slack.tsv
# Sign-off's own extraction read hold at the voxel port 1.4 to 4.6 ps worse
# than this stage's reading on the same layout (closing run, commit
# f3c37c7), so the stage aims 9 ps above zero. Only cells of the chain
# that drives the end's pin alone are swapped, each of which delays that
# end only, one a round and two at most. A swap cost its path 6 to 10 ps
# of setup at SS, so a cell is taken only while its setup slack, less 8 ps
# for each swap on its end's chain, stays at 3 ps or more. The check below
# times every end again.
set hold_aim 9.0
set setup_aim 3.0
set setup_wire_derate 1.17
set setup_floor 3.0
set swap_cost 8.0
set flavours {SL L R}

proc timing_modes {modes body} {
  foreach mode $modes {
    read_constraints scan_converter $mode
    set_propagated_clock [all_clocks]
    uplevel 1 [list set mode $mode]
    uplevel 1 $body
  }
}

switch $step {
  setup {
    # Ends under the setup aim at SS take the fastest flavour of their
    # register and a faster flavour of the cells on their worst path, from
    # the end back, one step a cell. The route stage's repair reads all
    # corners together and left func ends short on a layout that this
    # session times alone. Sign-off's extraction read long wires up to 16%
    # slower than the flow's: a path to the voxel port read +7.0 ps here and
    # -4.8 ps in sign-off. So the wires here take a late derate of 1.17 in
    # place of the constraints' 1.05. The hold swaps below only take cells
    # with setup slack to spare.
    set swapped {}
    timing_modes $modes {
      set_timing_derate -late $setup_wire_derate -net_delay
      foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_aim] {
        set endpoint [get_property $path endpoint]
        set register [get_cells -quiet -of_objects $endpoint]
        if {[llength $register] && [get_property $register is_sequential] && [regexp {^(.*)_(R|L)$} [get_property $register ref_name] -> base flavour]} {
          replace_cell $register ${base}_SL
          lappend swapped "$mode [get_full_name $register] ${base}_SL"
        }
        foreach point [lreverse [get_property $path points]] {
          if {[get_property $endpoint slack_max] >= $setup_aim} break
          set pin [get_property $point pin]
          if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
          set cell [get_cells -of_objects $pin]
          if {[get_property $cell is_macro] || [[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
          if {![regexp {^(.*)_(R|L)$} [get_property $cell ref_name] -> base flavour]} continue
          set faster ${base}_[lindex $flavours [expr {[lsearch $flavours $flavour] - 1}]]
          replace_cell $cell $faster
          lappend swapped "$mode [get_full_name $cell] $faster"
        }
      }
    }
    foreach line $swapped { puts "setup swap $line" }
    puts "setup swaps: [llength $swapped]"
    if {[llength $swapped]} {
      write_db $database
      write_def build/scan_converter/6_eco.def
    }

    # Worst setup slack at each cell's outputs over every mode
    set slack [dict create]
    timing_modes $modes {
      foreach inst [get_cells *] {
        if {[get_property $inst is_sequential] || [get_property $inst is_macro]} continue
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
          set value [get_property $pin slack_max]
          if {![string is double -strict $value]} continue
          set name [get_full_name $inst]
          if {![dict exists $slack $name] || $value < [dict get $slack $name]} { dict set slack $name $value }
        }
      }
    }
    set channel [open $table w]
    dict for {name value} $slack { puts $channel "$name\t$value" }
    close $channel
    puts "setup slack of [dict size $slack] cells written to $table"
  }
  hold {
    set channel [open $table]
    set spare [dict create]
    foreach line [split [string trim [read $channel]] \n] {
      lassign [split $line \t] name value
      dict set spare $name $value
    }
    close $channel
    set swapped {}
    set steps [dict create]
    foreach round {1 2} {
    timing_modes $modes {
      foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_aim] {
        set endpoint [get_property $path endpoint]
        set points [lreverse [get_property $path points]]
        set end_name [get_full_name $endpoint]
        set end_swaps [expr {[dict exists $steps $end_name] ? [dict get $steps $end_name] : 0}]
        foreach point $points {
          if {[get_property $endpoint slack_min] >= $hold_aim} break
          set pin [get_property $point pin]
          if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
          if {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] != 1} break
          set cell [get_cells -of_objects $pin]
          set name [get_full_name $cell]
          if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
          if {![dict exists $spare $name] || [dict get $spare $name] - $swap_cost * ($end_swaps + 1) < $setup_floor} continue
          if {![regexp {^(.*)_(SL|L)$} [get_property $cell ref_name] -> base flavour]} continue
          set slower ${base}_[lindex $flavours [expr {[lsearch $flavours $flavour] + 1}]]
          replace_cell $cell $slower
          dict set steps $end_name [expr {$end_swaps + 1}]
          lappend swapped "$mode $name $slower"
          break
        }
      }
    }
    }
    # An input port's end whose own chain has nothing left to slow takes a
    # faster flavour of its register, whose hold time is shorter (on the
    # closing layout, 2.8 ps at FF from R to SL at the voxel port). Ends
    # between registers keep theirs, since a faster register would take
    # hold from the scan path that it launches. The faster register's own
    # scan input can need more hold: on one layout a swap to SL took a
    # synchronizer's SI from above the aim to -6.3 ps, so a swap that takes
    # another data pin of the register under the aim, or lower than it
    # was, is undone.
    proc other_data_slacks {cell endpoint} {
      set slacks {}
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_full_name $pin] eq [get_full_name $endpoint] || [get_property $pin is_register_clock]} continue
        set value [get_property $pin slack_min]
        if {[string is double -strict $value]} { lappend slacks [get_full_name $pin] $value }
      }
      return $slacks
    }
    timing_modes $modes {
      foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_aim] {
        set endpoint [get_property $path endpoint]
        set start [get_full_name [get_property $path startpoint]]
        if {![llength [get_ports -quiet $start]]} continue
        set cell [get_cells -of_objects $endpoint]
        if {![get_property $cell is_sequential]} continue
        if {![regexp {^(.*)_(R|L)$} [get_property $cell ref_name] -> base flavour]} continue
        set faster ${base}_[lindex $flavours [expr {[lsearch $flavours $flavour] - 1}]]
        set original [get_property $cell ref_name]
        set before [other_data_slacks $cell $endpoint]
        replace_cell $cell $faster
        if {[get_property $endpoint slack_min] < $hold_aim && $flavour eq "R"} {
          replace_cell $cell ${base}_SL
          set faster ${base}_SL
        }
        set undone 0
        foreach {pin value} [other_data_slacks $cell $endpoint] {
          if {[dict exists $before $pin] && $value < min($hold_aim, [dict get $before $pin])} { set undone 1 }
        }
        if {$undone} {
          replace_cell $cell $original
          puts "swap undone: [get_full_name $cell] keeps $original"
          continue
        }
        lappend swapped "$mode [get_full_name $cell] $faster"
      }
    }
    foreach line $swapped { puts "swapped $line" }
    puts "hold swaps: [llength $swapped]"
    write_db $database
    write_def build/scan_converter/6_eco.def
  }
  check {
    set corner [lindex $corners 0]
    set failed 0
    timing_modes $modes {
      set value [expr {$corner eq "slow" ? [sta::worst_slack -max] : [sta::worst_slack -min]}]
      puts [format "%s %s %s worst slack %.2f" $mode $corner [expr {$corner eq "slow" ? "setup" : "hold"}] $value]
      report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -group_path_count 3 -format end
      if {$value < 0} { incr failed }
    }
    if {$failed} { error "slack under zero after the hold swaps" }
  }
}
