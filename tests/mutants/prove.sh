#!/bin/bash
# Equivalence proofs of surviving mutants
set -u
cd "$(dirname "$0")/../.."
failed=0

# check NAME EXPECTED TOP FILES..: patches a copy of FILES with NAME.patch and
# compares its netlist with the RTL, where EXPECTED is 0 for a proof and 1 for
# a difference
check() {
  local name=$1 expected=$2 top=$3
  shift 3
  local source
  source=$(realpath -m "build/mutant_proofs/$name/source")
  rm -rf "$source"
  mkdir -p "$source"
  cp --parents "$@" "$source"
  if ! patch -s -p1 -d "$source" < "tests/mutants/$name.patch"; then
    echo "$name: patch does not apply"
    failed=1
    return
  fi

  local start=$SECONDS
  tools/mutant_proof.sh "$name" "$top" "$source" "$@"
  local status=$?
  echo "$name: exit $status, expected $expected, $((SECONDS - start)) s"
  [ "$status" -eq "$expected" ] || failed=1
}

# Window group sign
# Bit 2 of a 9-bit group never changes its sign, so mutant 21 must prove. Bit
# 8 does, and that mutant must show a difference.
check map_engine_21 0 window_generator rtl/window_generator.sv
check map_engine_21_sign 1 window_generator rtl/window_generator.sv

# Write slot reset
# Mutant 3 differs in issue_control and in the map engine alone, because their
# fill_req is an input that may be high in reset. In the top it comes from a
# register of the refill queue on the same reset, so the proof takes the pair.
# The specified rst_n holds the core reset for eight core edges or more, and
# the proof takes three.
map_engine_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/map_engine.json"))["files"]))')
RESET_CYCLES=3 check map_engine_3 0 map_engine_refill \
  $map_engine_files rtl/refill_control.sv tests/mutants/map_engine_refill.sv

# Clock switch reset
# The top's mutant 99 keeps pll_seen shifting in the reference-side reset.
# The equivalence checker holds rst_n only at the start and leaves it free
# after, so it must find the difference that rst_n pulses under three
# reference edges give.
CLOCKS="clk_ref clk_pll" RESET_CYCLES=8 CONSTANTS="scan_mode: 0" check pll_seen 1 clock_switch_reset \
  rtl/clock_gate.sv rtl/reset_sync.sv rtl/clock_switch.sv tests/mutants/clock_switch_reset.sv

# formal NAME TASK EXPECTED MODULE FILE [FILES..]: runs TASK of NAME.sby on
# MODULE of FILE and its copy patched with NAME.patch, renamed MODULE_mutant,
# where EXPECTED is 0 for a proof and 2 for a counterexample
formal() {
  local name=$1 task=$2 expected=$3 module=$4 file=$5
  shift 5
  local work
  work=$(realpath -m "build/mutant_proofs/$name/formal_$task")
  rm -rf "$work"
  mkdir -p "$work/mutant"
  cp "$file" "$@" tests/mutants/formal_cells.sv "tests/mutants/${module}_miter.sv" \
    "tests/mutants/$name.sby" "$work"
  cp "$file" "$work/mutant"
  if ! patch -s -p2 -d "$work/mutant" < "tests/mutants/$name.patch"; then
    echo "$name: patch does not apply"
    failed=1
    return
  fi
  sed "s/^module $module (/module ${module}_mutant (/" "$work/mutant/$(basename "$file")" \
    > "$work/${module}_mutant.sv"

  local start=$SECONDS
  (cd "$work" && timeout 3600 sby -f "$name.sby" "$task" > "$task.log" 2>&1)
  local status=$?
  grep -E 'summary: (engine|failed)|DONE' "$work/$task.log" | tail -3
  echo "$name $task: formal exit $status, expected $expected, $((SECONDS - start)) s"
  [ "$status" -eq "$expected" ] || failed=1
}

# The formal proof assumes what the specification gives: every rst_n pulse
# spans eight reference edges. Task short allows later pulses of two, and
# must show the difference. Task reach must cover the PLL side active after
# the first reset, where the mutant would differ.
switch_files="rtl/clock_switch.sv rtl/clock_gate.sv rtl/reset_sync.sv"
formal pll_seen prove 0 clock_switch $switch_files
formal pll_seen short 2 clock_switch $switch_files
formal pll_seen reach 0 clock_switch $switch_files

# Fabric side running flag
# The top's mutant 105 holds fabric_running high. The proof takes the
# specified fabric clock and a core clock never faster than 0.8 ns. Task
# fast lets the core run at 0.4 ns, under half the fabric period, and must
# show the difference at s_axis_tready. Task reach must find a word taken
# after both resets.
fifo_files="rtl/input_fifo.sv rtl/sync_bit.sv rtl/reset_sync.sv"
formal fabric_running prove 0 input_fifo $fifo_files
formal fabric_running fast 2 input_fifo $fifo_files
formal fabric_running reach 2 input_fifo $fifo_files

exit $failed
