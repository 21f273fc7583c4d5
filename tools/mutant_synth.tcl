# gatesyn script: gatesyn tools/mutant_synth.tcl TOP OUT_DIR RTL_FILES..

lassign $argv top out_dir
set rtl_files [lrange $argv 2 end]
source flow/lib/kit.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_liberty -dont_use $synth_dont_use {*}$libs(slow)

# Registers as in the flow's synthesis, so that the proof can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files

# A unit for a proof has no constraints of its own, so it takes the core clock
synthesize -period 889 -stages $out_dir/stages
report_results
write_netlist $out_dir/netlist.v
