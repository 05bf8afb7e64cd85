#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=build/tb
simulate=${SIMULATE:-tools/simulate.sh}
runs=(
  "+test=workload"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2"
  "+test=backpressure"
  "+test=starved"
  "+test=drift"
  "+test=errors"
  "+test=partial"
  "+test=geometry"
  "+test=core_reset"
  "+test=fab_reset"
  "+test=registers"
  "+test=ring_edge"
  "+test=ready_after_valid"
  "+test=hold_order"
  "+test=flush_enable"
  "+test=flush_stall"
  "+test=flush_reset"
  "+test=fab_reset_edge"
  "+test=sync_skew"
)

# BENCH_TESTS limits the runs to the named tests (test=NAME ...)
if [ -n "${BENCH_TESTS:-}" ]; then
  selected=()
  for run in "${runs[@]}"; do
    for wanted in $BENCH_TESTS; do
      case " $run " in
        *" +$wanted "*) selected+=("$run") ;;
      esac
    done
  done
  if [ "${#selected[@]}" -eq 0 ]; then
    echo "no run matches BENCH_TESTS=$BENCH_TESTS"
    exit 1
  fi
  runs=("${selected[@]}")
fi

passes=0
failures=0
mkdir -p "$build/logs"

# models of the kit cells that the RTL instantiates
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
ls "$cells"/asap7sc7p5t_*.v | sed 's/^/-v /' > "$build/kit_cells.f"

verdict() {
  local log=$1
  local last
  if grep -q "BENCH FAIL\|%Error\|%Fatal" "$log"; then
    return 1
  fi
  last=$(grep -v "^- \|^FIGURE \|^\s*$" "$log" | tail -n 1)
  [ "$last" = "BENCH PASS" ]
}

name_of() {
  echo "$1" | sed 's/^+//; s/ +/,/g'
}

seed_of() {
  local seed
  seed=$(echo "$1" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  echo "${seed:-1}"
}

# two-state build and runs
if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal \
    --top-module ffbp_tb -Mdir "$build/verilator" -o ffbp_tb \
    -f "$build/kit_cells.f" -f rtl/files.f -f tb/files.f > "$build/logs/verilator_build.log" 2>&1; then
  echo "build failed, see $build/logs/verilator_build.log"
  exit 1
fi

start=$SECONDS
for run in "${runs[@]}"; do
  name=$(name_of "$run")
  log="$build/logs/two_state.$name.log"
  timeout 120 "$build/verilator/ffbp_tb" $run +period_ns=1 > "$log" 2>&1
  if verdict "$log"; then
    echo "pass  two-state  $name"
    passes=$((passes + 1))
  else
    echo "FAIL  two-state  $name  ($log)"
    failures=$((failures + 1))
  fi
done
echo "two-state runs took $((SECONDS - start)) s"
grep -hs "^FIGURE" "$build/logs/two_state.test=workload.log" || true

# four-state runs
if [ ! -x "$simulate" ]; then
  echo "FAIL  four-state simulator hook $simulate is missing"
  failures=$((failures + 1))
else
  for run in "${runs[@]}"; do
    name=$(name_of "$run")
    log="$build/logs/four_state.$name.log"
      timeout 600 "$simulate" --top ffbp_tb --seed "$(seed_of "$run")" \
      -f "$build/kit_cells.f" -f rtl/files.f -f tb/files.f $run > "$log" 2>&1
    if verdict "$log"; then
      echo "pass  four-state $name"
      passes=$((passes + 1))
    else
      echo "FAIL  four-state $name  ($log)"
      failures=$((failures + 1))
    fi
  done
fi

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
