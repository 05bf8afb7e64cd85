#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/regs
sources=(rtl/sync_bit.sv rtl/ahb_regs.sv tests/unit/ahb_regs_tb.sv)
total_passed=0
total_failed=0
mkdir -p "$build"

judge() {
  local name=$1 log=$2 rc=$3 summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  echo "$name: ${summary:-no summary}"
  if [ -z "$summary" ]; then
    tail -20 "$log"
    total_failed=$((total_failed + 1))
    return
  fi
  set -- $summary
  total_passed=$((total_passed + $1))
  total_failed=$((total_failed + $3))
  if [ "$rc" -ne 0 ] || [ "$3" -ne 0 ] || grep -q '%Error' "$log"; then
    grep -i 'error' "$log" | head -20
    [ "$3" -ne 0 ] || total_failed=$((total_failed + 1))
  fi
}

# verilator, two-state
if verilator --binary --timing -j 2 -Wall --timescale 1ns/1ps --top-module ahb_regs_tb \
    -Mdir "$build/verilator" -o ahb_regs_tb "${sources[@]}" > "$build/verilator_build.log" 2>&1; then
  # run every check instead of stopping at the first error
  "$build/verilator/ahb_regs_tb" +verilator+error+limit+1000000 > "$build/verilator.log" 2>&1
  judge verilator "$build/verilator.log" $?
else
  tail -30 "$build/verilator_build.log"
  echo "verilator: build failed"
  total_failed=$((total_failed + 1))
fi

# four-state simulator
tools/simulate.sh --top ahb_regs_tb --seed 1 "${sources[@]}" > "$build/four_state.log" 2>&1
judge four-state "$build/four_state.log" $?

echo "regs: $total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
