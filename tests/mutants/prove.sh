#!/bin/bash
# Equivalence proofs of the map engine's surviving mutants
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

exit $failed
