#!/usr/bin/env bash
# Plants tests/cases/no_second_write.patch in a copy of the sources and
# passes only if the bench fails there with the loader's write-bound assertion.
set -uo pipefail
cd "$(dirname "$0")/.."

copy=build/fault/no_second_write
rm -rf "$copy"
mkdir -p "$copy/build"
cp -r rtl tb tools "$copy/"
ln -s "$(pwd)/tests" "$copy/tests"
if ! patch -s -p1 -d "$copy" < tests/cases/no_second_write.patch; then
  echo "check_assertion_bad: the patch does not apply"
  exit 2
fi

(cd "$copy" && bash tb/run.sh) > "$copy/run.log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
  echo "check_assertion_bad: the bench passed with no second write"
  exit 1
fi
if ! grep -q "written_in_time" "$copy"/build/tb/logs/*.log; then
  echo "check_assertion_bad: the bench failed, but not by the write-bound assertion"
  exit 1
fi
echo "check_assertion_bad: the write-bound assertion fired, as it must"
