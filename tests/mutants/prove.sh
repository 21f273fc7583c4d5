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

# cone NAME EXPECTED SCRIPT: patches a copy of the sources with NAME.patch and
# runs the Yosys SCRIPT on it, which fails its selection check when the mutated
# bit lies in the input cone of an output. EXPECTED is 0 for a bit outside the
# cone and 1 for that check failing, and no other error counts as 1.
cone() {
  local name=$1 expected=$2 script=$3
  local work
  work=$(realpath -m "build/mutant_proofs/$name/cone")
  rm -rf "$work"
  mkdir -p "$work"
  cp --parents rtl/*.sv macros/*.v tests/mutants/formal_cells.sv "$script" "$work"
  if ! patch -s -p1 -d "$work" < "tests/mutants/$name.patch"; then
    echo "$name: patch does not apply"
    failed=1
    return
  fi

  local start=$SECONDS
  (cd "$work" && timeout 600 yosys -q -l cone.log -s "$script" > cone.out 2>&1)
  local status=$?
  if [ "$status" -eq 1 ] && ! grep -q '^ERROR: Assertion failed: selection is not empty' "$work/cone.out"; then
    status=2
  fi
  echo "$name: cone exit $status, expected $expected, $((SECONDS - start)) s"
  [ "$status" -eq "$expected" ] || failed=1
}

# Stored kernel bits
# The partition's mutant 4 inverts bit 54 of the range table's write data.
# Bits 63:48 of a kernel word are stored and never read, so the bit must lie
# outside the cone of every output. Bit 47, a tap bit, must lie inside it.
cone plane_part_4 0 tests/mutants/kernel_cone.ys
cone plane_part_4_used 1 tests/mutants/kernel_cone.ys

# formal NAME TASK EXPECTED MODULE FILE [FILES..]: runs TASK of NAME.sby on
# MODULE of FILE and its copy patched with NAME.patch, renamed MODULE_mutant,
# where EXPECTED is 0 for a proof and 2 for a counterexample. MITER names
# another miter than MODULE_miter.sv.
formal() {
  local name=$1 task=$2 expected=$3 module=$4 file=$5
  shift 5
  local work
  work=$(realpath -m "build/mutant_proofs/$name/formal_$task")
  rm -rf "$work"
  mkdir -p "$work/mutant"
  cp "$file" "$@" tests/mutants/formal_cells.sv "tests/mutants/${MITER:-${module}_miter.sv}" \
    "tests/mutants/$name.sby" "$work"
  cp "$file" "$work/mutant"
  if ! patch -s -p2 -d "$work/mutant" < "tests/mutants/$name.patch"; then
    echo "$name: patch does not apply"
    failed=1
    return
  fi
  sed -E "s/^module ${module}\b/module ${module}_mutant/" "$work/mutant/$(basename "$file")" \
    > "$work/${module}_mutant.sv"

  # The formal front end reads no |=> property, so the protocol checks of the
  # copies named in CHECKS_CUT, which drive no output, are cut out.
  local copy
  for copy in ${CHECKS_CUT:-}; do
    sed -i '/^  \/\/ Protocol checks/,/^endmodule/{/^endmodule/!d}' "$work/$copy"
  done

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

# Write slot reset, in two parts
# Map engine mutant 3 leaves slot_due free in reset. Task prove shows the issue
# stage and its mutant equal from a start of zeros when the voxel inputs stay
# low for 16 cycles from every reset edge, and task control finds the
# difference without that. Task quiet shows the map engine's voxel pipeline and
# queue give those 16 cycles from any state, and task late finds a voxel
# within 31.
issue_files="rtl/scv_pkg.sv rtl/clock_gate.sv rtl/window_generator.sv rtl/cordic_angle.sv rtl/cordic_step.sv
  rtl/position_scale.sv rtl/voxel_pipeline.sv rtl/voxel_queue.sv tests/mutants/voxel_quiet.sv"
for task in prove quiet; do
  CHECKS_CUT="issue_control.sv issue_control_mutant.sv" formal map_engine_3 $task 0 issue_control rtl/issue_control.sv $issue_files
done
for task in control late; do
  CHECKS_CUT="issue_control.sv issue_control_mutant.sv" formal map_engine_3 $task 2 issue_control rtl/issue_control.sv $issue_files
done

# Voxel queue read port
# Mutant 102 of the map engine's draw 11 always selects entry 0 for the range
# phase, which only a read pointer past the last entry would show. Task prove
# compares the queues from a start of zeros, and task anystart must find the
# difference from a free start state.
formal map_engine_seed11_102 prove 0 voxel_queue rtl/voxel_queue.sv rtl/clock_gate.sv
formal map_engine_seed11_102 anystart 2 voxel_queue rtl/voxel_queue.sv rtl/clock_gate.sv

# Pending geometry after reset
# Mutants 110 (draw 11) and 25 (draw 12) change what a reset leaves in the
# pending geometry. The parser writes all seven beats ahead of every
# cfg_start, so task prove assumes every beat written since the last reset
# before a start and compares the geometry registers from a start of zeros.
# Task free drops that assumption and must find the difference.
for mutant in map_engine_seed11_110 map_engine_seed12_25; do
  formal $mutant prove 0 geometry_registers rtl/geometry_registers.sv rtl/clock_gate.sv
  formal $mutant free 2 geometry_registers rtl/geometry_registers.sv rtl/clock_gate.sv
done

# Top survivors of release 2.0's draws (tb/README.rst)
# Window mask bit and its sign twin, and the range filter's sum bit with a
# carry bit that must differ
check top_window_mask 0 window_generator rtl/window_generator.sv
check top_window_mask_sign 1 window_generator rtl/window_generator.sv
RESET_CYCLES=1 check top_range_sum 0 top_range_sum_unit rtl/range_filter.sv tests/mutants/top_range_sum_unit.sv
RESET_CYCLES=1 check top_range_sum_carry 1 top_range_sum_unit rtl/range_filter.sv tests/mutants/top_range_sum_unit.sv

# Geometry start under the specified reset, and the input FIFO's fabric_running
# synchronizer stage and stop
for run in prove:0 short:2 reach:0; do
  MITER=top_geometry_start_miter.sv formal top_geometry_start ${run%:*} ${run#*:} geometry_registers \
    rtl/geometry_registers.sv rtl/clock_gate.sv
done
formal top_fabric_running_sync prove 0 input_fifo $fifo_files
formal top_fabric_running_sync reach 2 input_fifo $fifo_files
formal top_fabric_running_stop stop 2 input_fifo $fifo_files

exit $failed
