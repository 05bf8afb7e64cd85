#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."
build=build/unit
units="range_gen sqrt_pipe phase_mul interp rotator pair_acc"
simulate=${SIMULATE:-tools/simulate.sh}
passed=0
failed=0

mkdir -p "$build/obj"

# stale vectors
if python3 tests/unit/gen_unit_cases.py --out "$build/cases" > /dev/null \
   && diff -rq tests/cases/unit "$build/cases"; then
  passed=$((passed + 1))
else
  echo "tests/cases/unit is out of date: run tests/unit/gen_unit_cases.py"
  failed=$((failed + 1))
fi

report() {
  local name=$1
  local log=$2
  local status=$3
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ -n "$summary" ] && [ "${summary#*passed, }" = "0 failed" ]; then
    echo "$name: $summary"
    passed=$((passed + 1))
  else
    echo "$name: FAILED (exit $status${summary:+, $summary}), see $log"
    failed=$((failed + 1))
  fi
}

for unit in $units; do
  sources="rtl/$unit.sv tests/unit/${unit}_tb.sv"
  cases="+cases=tests/cases/unit/$unit.hex"

  log=$build/$unit.verilator.log
  if verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module "${unit}_tb" \
       -Mdir "$build/obj/$unit" -o sim $sources > "$log" 2>&1; then
    "$build/obj/$unit/sim" +verilator+quiet "$cases" >> "$log" 2>&1
    report "verilator $unit" "$log" $?
  else
    report "verilator $unit" "$log" 1
  fi

  # the four-state simulator runs through its hook in tools/
  log=$build/$unit.four_state.log
  if [ -x "$simulate" ]; then
    "$simulate" --top "${unit}_tb" --seed 1 $sources "$cases" > "$log" 2>&1
    report "four-state $unit" "$log" $?
  else
    echo "$simulate is missing" > "$log"
    report "four-state $unit" "$log" 1
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
