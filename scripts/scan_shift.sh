#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--report FILE] [--seed N] [NETLIST]"
  echo "       $0 --expect-fail [--report FILE] [--from NETLIST] [BROKEN_NETLIST]"
}

expect_fail=0
report=build/flow/reports/scan_chains.rpt
seed=1
netlist=
source=build/flow/scan_stitch.v
while [ $# -gt 0 ]; do
  case $1 in
    --expect-fail) expect_fail=1 ;;
    --report) report=$2; shift ;;
    --seed) seed=$2; shift ;;
    --from) source=$2; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) usage >&2; exit 2 ;;
    *) netlist=$1 ;;
  esac
  shift
done

build=build/scan
simulate=${SIMULATE:-tools/simulate.sh}
mkdir -p "$build"
if ! cp "$report" "$build/scan_chains.rpt"; then
  echo "scan_shift: no chain report $report"
  echo "scan_shift: 0 passed, 1 failed"
  exit 2
fi
report=$build/scan_chains.rpt

# per-chain table from the trace and the simulation
table() {
  local work=$1
  awk '
    FNR == 1 { file++ }
    file == 1 && $1 ~ /^[0-9]+$/ {
      clock[$1] = $2; traced[$1] = $4; parity[$1] = $6; implied[$1] = $7
      note = $9
      for (i = 10; i <= NF; i++) note = note " " $i
      trace[$1] = note
    }
    file == 2 && $1 == "chain" && $3 == "length" {
      length_of[$2] = $4; checked[$2] = $8; mismatches[$2] = $10; unknown[$2] = $12; result[$2] = $NF
      seen[$2] = 1
    }
    file == 2 && $1 == "chain" && $3 == "missing" { seen[$2] = 1; result[$2] = "MISSING" }
    END {
      format = "%-5s %-8s %6s %6s %6s %6s %8s %10s %7s  %-7s %s\n"
      printf format, "chain", "clock", "length", "traced", "parity", "report", "checked", "mismatches", "unknown",
        "result", "trace"
      for (chain = 0; chain in clock || chain in seen; chain++) {
        printf format, chain, clock[chain], length_of[chain], traced[chain], parity[chain], implied[chain],
          checked[chain], mismatches[chain], unknown[chain], (chain in seen ? result[chain] : "NOT RUN"),
          trace[chain]
      }
    }' "$work/chains.txt" "$work/sim.log"
}

# returns 0 on a pass, 1 on a fault, 2 when the check could not run
shift_check() {
  local source=$1 name work trace_status sim_status summary started=$SECONDS
  name=$(basename "$source" .v)
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"

  # private copies, because the layout flow may rewrite its outputs during a run
  if ! cp "$source" "$work/netlist.v" || ! cp "$report" "$work/scan_chains.rpt"; then
    echo "scan_shift: cannot read $source or $report"
    return 2
  fi
  if ! tail -c 100 "$work/netlist.v" | grep -q endmodule; then
    echo "scan_shift: $source is incomplete"
    return 2
  fi

  python3 scripts/scan_trace.py "$work/netlist.v" --report "$work/scan_chains.rpt" --out "$work" \
    > "$work/trace.log" 2>&1
  trace_status=$?
  if [ "$trace_status" -gt 1 ]; then
    cat "$work/trace.log"
    return 2
  fi

  # verilator's sequential cell models race in a zero-delay chain (each flop passes SI on through the
  # same edge), so the shift runs in the four-state simulator
  "$simulate" --top scan_shift_tb --seed "$seed" \
    -GCHAINS="$(cat "$work/chains.count")" -I"$work" -f "$work/cells.f" "$work/netlist.v" \
    tests/unit/scan_shift_tb.sv $(cat "$work/shift.args") "+seed=$seed" > "$work/sim.log" 2>&1
  sim_status=$?
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -1)

  echo "netlist $source"
  if [ -z "$summary" ]; then
    tail -20 "$work/sim.log"
    echo "scan_shift: simulation did not finish, see $work/sim.log"
    return 2
  fi
  table "$work"
  grep -E '^(clock gates|shift cycles|clock gate )' "$work/sim.log"
  grep -E '^scan flops' "$work/chains.txt"
  grep -m 6 '^MISMATCH' "$work/sim.log"
  echo "run time $((SECONDS - started)) s"

  if [ "$trace_status" -ne 0 ] || [ "$sim_status" -ne 0 ] || [ "${summary#* passed, }" != "0 failed" ]; then
    return 1
  fi
  return 0
}

# normal run
if [ "$expect_fail" -eq 0 ]; then
  shift_check "${netlist:-build/flow/scan_stitch.v}"
  status=$?
  case $status in
    0) echo "scan_shift: 1 passed, 0 failed" ;;
    1) echo "scan_shift: 0 passed, 1 failed" ;;
    *) echo "scan_shift: could not run"; echo "scan_shift: 0 passed, 1 failed" ;;
  esac
  exit "$status"
fi

# broken copies must be caught by the simulation, on every chain that was broken
caught() {
  local broken=$1 work chain
  work=$build/$(basename "$broken" .v)
  shift_check "$broken"
  [ $? -eq 1 ] || return 1
  grep -qE '^chain [0-9]+ .* FAIL$' "$work/sim.log" || return 1
  if [ -f "$broken.touched" ]; then
    for chain in $(cat "$broken.touched"); do
      grep -qE "^chain $chain .* FAIL$" "$work/sim.log" || return 1
    done
  fi
  return 0
}

broken=()
if [ -n "$netlist" ]; then
  broken=("$netlist")
else
  cp "$source" "$build/stitched.v"
  for mode in swap cut; do
    if ! python3 scripts/scan_break.py --mode "$mode" "$build/stitched.v" "$build/broken_$mode.v"; then
      echo "scan_shift: could not make the broken copy ($mode)"
      echo "scan_shift: 0 passed, 1 failed"
      exit 2
    fi
    broken+=("$build/broken_$mode.v")
  done
fi

passes=0
failures=0
for copy in "${broken[@]}"; do
  if caught "$copy"; then
    echo "expected failure: $copy caught"
    passes=$((passes + 1))
  else
    echo "expected failure: $copy NOT caught"
    failures=$((failures + 1))
  fi
done
echo "scan_shift: $passes passed, $failures failed"
[ "$failures" -eq 0 ]
