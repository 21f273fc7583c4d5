# gatesyn script: gatesyn tools/synth.tcl LEVEL OUT_DIR RTL_FILES..

lassign $argv level out_dir
set rtl_files [lrange $argv 2 end]
source flow/lib/kit.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Libraries at the slow corner, SRAMs last, then the slow views of any
# hardened blocks that the level holds as black boxes
read_liberty -dont_use $synth_dont_use {*}$libs(slow)
if {[info exists ::env(BLACK_BOX_LIBS)]} {
  read_liberty {*}$::env(BLACK_BOX_LIBS)
}
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs

# Registers stay as written, with their own polarity, so that the checks
# that pair registers by name can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $level {*}$rtl_files
set constraint_mode func
read_sdc -read_dir /opt/signoff constraints/$level.sdc
# Port budgets count from the mean clock arrival at the registers, not from
# the clock port, so the tree's depth must not come off them here.
set_clock_latency 0 [all_clocks]

synthesize -stages $out_dir/synth_stages
report_results
report_cell_usage
write_netlist $out_dir/1_synth.v
