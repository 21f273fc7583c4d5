# Verilog netlist of a level from its DEF, with blocks and macros as cells
source flow/lib/kit.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_lef macros/imaging_pll.lef
foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
read_def $::env(DEF)

# DEF keeps net and pin names apart, but Verilog does not. A net that has a
# port's name without being that port's net would short the two, so it is
# renamed here and reported.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    puts "warning: net [$net getName] is not the net of port [$net getName], renamed [$net getName]_internal"
    $net rename "[$net getName]_internal"
  }
}

write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $::env(NETLIST)
