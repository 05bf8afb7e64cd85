#!/usr/bin/env bash
# Plants a deliberate fault from tests/cases in a copy of the sources and
# passes only if the bench fails there with the named assertion.
#   check_assertion_bad.sh PATCH ASSERTION [TEST ...]
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
  echo "usage: check_assertion_bad.sh PATCH ASSERTION [TEST ...]"
  exit 2
fi
patch_file=$1
assertion=$2
shift 2

name=$(basename "$patch_file" .patch)
copy=build/fault/$name
rm -rf "$copy"
mkdir -p "$copy/build"
cp -r rtl tb tools "$copy/"
ln -s "$(pwd)/tests" "$copy/tests"
if ! patch -s -p1 -d "$copy" < "$patch_file"; then
  echo "check_assertion_bad: $name does not apply"
  exit 2
fi

(cd "$copy" && BENCH_TESTS="$*" bash tb/run.sh) > "$copy/run.log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
  echo "check_assertion_bad: the bench passed with $name"
  exit 1
fi
if ! grep -q "$assertion" "$copy"/build/tb/logs/*.log; then
  echo "check_assertion_bad: the bench failed with $name, but not by $assertion"
  exit 1
fi
echo "check_assertion_bad: $assertion fired with $name, as it must"
