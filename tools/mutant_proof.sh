#!/bin/bash
# Mutant against the original RTL: tools/mutant_proof.sh NAME TOP MUTANT_ROOT RTL_FILES..
# The mutant's files lie under MUTANT_ROOT by the same relative paths. Exit 0
# proved, 1 a difference, 2 no answer or no run.
set -uo pipefail
name=$1
top=$2
mutant_root=$(realpath "$3")
shift 3
root=$(pwd)
work=$(realpath -m "build/mutant_proofs/$name")/proof
rm -rf "$work"
mkdir -p "$work/in"

mapfile -t libs < <(tclsh <<TCL
set ::env(FLOW_HOME) $FLOW_HOME
source $root/flow/lib/kit.tcl
puts [join \$libs(slow) \n]
TCL
)
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
[ ${#libs[@]} -gt 0 ] || { echo "$name: no libraries from the kit"; exit 2; }

# Reference and mutant netlist
gatesyn ref --top "$top" "${lib_args[@]}" -o "$work/in/reference.v" --findings "$work/in/findings.txt" \
  "$@" > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 2; }

mutant_files=()
for file in "$@"; do
  mutant_files+=("$mutant_root/$file")
done
gatesyn tools/mutant_synth.tcl "$top" "$work/in" "${mutant_files[@]}" > "$work/synthesis.log" 2>&1 \
  || { tail -20 "$work/synthesis.log"; exit 2; }

# Job
# A clocked unit is compared after rst_n has been held low for RESET_CYCLES
# edges of CLOCKS (clk), with CONSTANTS (scan_en at 0) held. Several clocks
# take control_rule off, as the checker asks.
clocked=
if [ -n "${RESET_CYCLES:-}" ]; then
  clock_list=$(printf "'%s', " ${CLOCKS:-clk})
  clocked="clock: [${clock_list%, }]
reset: {rst_n: 0}
reset_cycles: $RESET_CYCLES
constants: {${CONSTANTS:-scan_en: 0}}"
  if [ $(wc -w <<< "${CLOCKS:-clk}") -gt 1 ]; then
    clocked+=$'\ncontrol_rule: off'
  fi
fi
library_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
hints: ['in/stages']
$clocked
budget_wall_s: 900
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml > run.log 2>&1
status=$?
tail -5 run.log
echo "$name: equivalence checker exit $status"
case $status in
  0|1) exit $status ;;
  *) exit 2 ;;
esac
