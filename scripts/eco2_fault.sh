#!/usr/bin/env bash
# Plants a fault from tests/cases in a copy of the ECO 2 sources and passes
# only if the patched bench fails there.
#   eco2_fault.sh PATCH test=NAME...
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
  echo "usage: eco2_fault.sh PATCH test=NAME..."
  exit 2
fi
patch_file=$1
shift

source=${ECO2_SOURCE:-build/eco2/src}
if [ ! -f "$source/tb/run.sh" ]; then
  echo "eco2_fault: $source holds no bench, run make eco2-src first"
  exit 2
fi
if [ ! -f "$patch_file" ]; then
  echo "eco2_fault: $patch_file is missing"
  exit 2
fi

name=$(basename "$patch_file" .patch)
copy=build/eco2_fault/$name
rm -rf "$copy"
mkdir -p "$copy"
cp -r "$source" "$copy/src"
rm -rf "$copy/src/build"

# the patch names its files from the project root, as build/eco2/src/rtl/...
if ! patch -s -p4 --no-backup-if-mismatch -d "$copy/src" < "$patch_file"; then
  echo "eco2_fault: $name does not apply"
  exit 2
fi

(cd "$copy/src" && BENCH_TESTS="$*" bash tb/run.sh) > "$copy/run.log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
  echo "eco2_fault: the bench passed with $name"
  exit 1
fi

# a bench that did not build or run has caught nothing
messages=$(grep -h "^ERROR at\|^BENCH FAIL" "$copy"/src/build/tb/logs/*_state.*.log 2>/dev/null)
if [ -z "$messages" ]; then
  echo "eco2_fault: the bench did not run with $name, see $copy/run.log"
  exit 2
fi
echo "eco2_fault: the bench failed with $name, as it must"
grep "^FAIL" "$copy/run.log"
echo "$messages" | head -n 6
