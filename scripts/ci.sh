#!/usr/bin/env bash
# Runs every CI step even after a failure, then prints one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local started=$SECONDS
  echo "== $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - started)) s, last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/   | /'
  fi
}

# releases 1.0 and 1.1
step model make model
step cases make cases-check
step unit make unit
step signoff-function make signoff-function-ci THREADS="$threads"
step bench make bench
step eco1-model make eco1-model
step eco1-cases make eco1-cases-check
step eco1-signoff-function make signoff-function-eco1 THREADS="$threads"
step flow make ci-flow THREADS="$threads"
step scan make scan-check THREADS="$threads"
step floorplan-check-refuses-bad make check-floorplan-bad
step flow-checks-refuse-bad make check-flow-bad THREADS="$threads"
step assertion-refuses-bad make check-assertion-bad
step signoff-early make signoff-early THREADS="$threads"
step equivalence make equiv THREADS="$threads"

# four-lane derivative
step four-lanes-model make four-lanes-model
step four-lanes-cases make four-lanes-cases-check
step four-lanes-signoff-function make signoff-function-four-lanes-ci THREADS="$threads"
step four-lanes-flow make four-lanes-ci-flow THREADS="$threads"
step own-checks-refuse-bad make check-own-bad THREADS="$threads"
step four-lanes-scan make four-lanes-scan-check THREADS="$threads"
step four-lanes-signoff-early make four-lanes-signoff-early THREADS="$threads"
step four-lanes-equivalence make four-lanes-equiv THREADS="$threads"

# ECO 2 on the derivative: its patched copy, and its change mapped onto the placed derivative's spare kinds
step eco2-model make eco2-model
step eco2-cases make eco2-cases-check
step eco2-signoff-function make signoff-function-eco2-ci THREADS="$threads"
step eco2-map make eco2-map-ci THREADS="$threads"

# releases 1.0 to 2.2 are frozen, so that ECO 3 is the one configuration whose sources a landing can change
step released-sources make check-released
step released-sources-refuse-bad make check-released-bad

# ECO 3 on release 2.2: its patched copy with coverage and mutants, and its change mapped onto the spare kinds
step eco3-model make eco3-model
step eco3-cases make eco3-cases-check
step eco3-signoff-function make signoff-function-eco3-ci THREADS="$threads"
step eco3-map make eco3-map-ci THREADS="$threads"

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
