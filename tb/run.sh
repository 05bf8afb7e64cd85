#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=build/tb
simulate=${SIMULATE:-tools/simulate.sh}
runs=(
  "+test=workload"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2"
  "+test=backpressure,ready_after_valid"
  "+test=starved,hold_order"
  "+test=drift,ring_edge"
  "+test=errors"
  "+test=partial,geometry"
  "+test=core_reset,flush_reset"
  "+test=fab_reset,fab_reset_edge"
  "+test=registers,sync_skew"
  "+test=flush_enable,flush_stall"
)

# skew_tb holds one synchronizer a cycle late from outside the bench
skew_runs=(
  "+test=sync_skew +late=enable"
  "+test=sync_skew +late=flush"
)

# a word of the plusargs, or a name in the +test= list
matches() {
  local run=$1
  local wanted=$2
  local word
  local name
  for word in $run; do
    [ "$word" = "+$wanted" ] && return 0
    case $word in
      +test=*)
        for name in $(echo "${word#+test=}" | tr ',' ' '); do
          [ "test=$name" = "$wanted" ] && return 0
        done
        ;;
    esac
  done
  return 1
}

select_runs() {
  local run
  local wanted
  for run in "$@"; do
    for wanted in $BENCH_TESTS; do
      if matches "$run" "$wanted"; then
        echo "$run"
        break
      fi
    done
  done
}

# BENCH_TESTS limits the runs to those that hold the named tests (test=NAME ...)
if [ -n "${BENCH_TESTS:-}" ]; then
  mapfile -t runs < <(select_runs "${runs[@]}")
  mapfile -t skew_runs < <(select_runs "${skew_runs[@]}")
  if [ "${#runs[@]}" -eq 0 ] && [ "${#skew_runs[@]}" -eq 0 ]; then
    echo "no run matches BENCH_TESTS=$BENCH_TESTS"
    exit 1
  fi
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

# skew_tb adds its own file to the bench
files_of() {
  if [ "$1" = skew_tb ]; then
    echo "-f tb/files.f tb/skew_tb.sv"
  else
    echo "-f tb/files.f"
  fi
}

build_top() {
  local top=$1
  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal \
    --top-module "$top" -Mdir "$build/verilator_$top" -o "$top" \
    -f "$build/kit_cells.f" -f rtl/files.f $(files_of "$top") > "$build/logs/verilator_build.$top.log" 2>&1
}

two_state() {
  local top=$1
  local run
  local name
  local log
  shift
  for run in "$@"; do
    name=$(name_of "$run")
    log="$build/logs/two_state.$top.$name.log"
    timeout 120 "$build/verilator_$top/$top" $run +period_ns=1 > "$log" 2>&1
    if verdict "$log"; then
      echo "pass  two-state  $top $name"
      passes=$((passes + 1))
    else
      echo "FAIL  two-state  $top $name  ($log)"
      failures=$((failures + 1))
    fi
  done
}

four_state() {
  local top=$1
  local run
  local name
  local log
  shift
  for run in "$@"; do
    name=$(name_of "$run")
    log="$build/logs/four_state.$top.$name.log"
    timeout 600 "$simulate" --top "$top" --seed "$(seed_of "$run")" \
      -f "$build/kit_cells.f" -f rtl/files.f $(files_of "$top") $run > "$log" 2>&1
    if verdict "$log"; then
      echo "pass  four-state $top $name"
      passes=$((passes + 1))
    else
      echo "FAIL  four-state $top $name  ($log)"
      failures=$((failures + 1))
    fi
  done
}

# two-state builds and runs
tops=()
[ "${#runs[@]}" -gt 0 ] && tops+=(ffbp_tb)
[ "${#skew_runs[@]}" -gt 0 ] && tops+=(skew_tb)
for top in "${tops[@]}"; do
  build_top "$top" &
done
for top in "${tops[@]}"; do
  if ! wait -n; then
    echo "build failed, see $build/logs/verilator_build.*.log"
    exit 1
  fi
done

start=$SECONDS
two_state ffbp_tb "${runs[@]}"
two_state skew_tb "${skew_runs[@]}"
echo "two-state runs took $((SECONDS - start)) s"
grep -hs "^FIGURE" "$build/logs/two_state.ffbp_tb.test=workload.log" || true

# four-state runs
if [ ! -x "$simulate" ]; then
  echo "FAIL  four-state simulator hook $simulate is missing"
  failures=$((failures + 1))
else
  four_state ffbp_tb "${runs[@]}"
  four_state skew_tb "${skew_runs[@]}"
fi

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
