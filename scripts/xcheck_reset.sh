#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-top}
build=build/regs/xcheck
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

case $mode in
  top) design=(-f rtl/files.f) ;;
  bad) design=(tests/cases/xcheck_bad/ffbp_engine.sv) ;;
  *) echo "usage: $0 [top|bad]" >&2; exit 2 ;;
esac

log=$build/$mode.log
tools/simulate.sh --top xcheck_tb --seed 1 \
  "${design[@]}" -v "$cells" tests/unit/xcheck_tb.sv > "$log" 2>&1
rc=$?
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
grep -E ' is [01xz]+ at ' "$log" | head -10

# the broken case must be caught on its unreset output, and nothing else
if [ "$mode" = bad ]; then
  if [ "$rc" -ne 0 ] && grep -q 'chd_valid is ' "$log" \
      && ! grep -qE '(par_ready|dsc_ready|ahb_hreadyout|ahb_hresp|scan_out) is ' "$log"; then
    echo "xcheck bad case: caught as expected (${summary:-no summary})"
    echo "xcheck: 1 passed, 0 failed"
    exit 0
  fi
  echo "xcheck bad case: not caught (exit $rc, ${summary:-no summary})"
  echo "xcheck: 0 passed, 1 failed"
  exit 1
fi

if [ "$rc" -eq 0 ] && [ -n "$summary" ] && [ "${summary#* passed, }" = "0 failed" ]; then
  echo "xcheck: $summary"
  exit 0
fi
tail -5 "$log"
echo "xcheck: ${summary:-0 passed, 1 failed}"
exit 1
