#!/bin/sh
# eqcheck of a placed netlist against the RTL: tools/equivalence.sh LEVEL NETLIST RTL_FILES..
# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real build folder with its inputs one folder below.
set -e
level=$1
netlist=$2
shift 2
root=$(pwd)
work=$(realpath build/$level)/equivalence
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"

libs=$(tclsh <<TCL
set ::env(FLOW_HOME) $FLOW_HOME
source $root/flow/lib/kit.tcl
puts [join [lmap lib \$libs(slow) { string cat ' \$lib ' }] ", "]
TCL
)
lib_args=$(tclsh <<TCL
set ::env(FLOW_HOME) $FLOW_HOME
source $root/flow/lib/kit.tcl
puts [join [lmap lib \$libs(slow) { string cat "--lib " \$lib }] " "]
TCL
)

cd "$root"
gatesyn ref --top "$level" $lib_args --remove-port scan_out \
  -o "$work/in/reference.v" --findings "$work/in/findings.txt" "$@" > "$work/reference.log" 2>&1

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
budget_wall_s: 900
threads: ${THREADS:-8}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || { status=$?; tail -20 run.log; exit $status; }
tail -3 run.log
