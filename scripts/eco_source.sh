#!/usr/bin/env bash
# Writes the patched sources of an ECO: a copy of the design's sources with eco/ patches applied,
# and the ECO's design description, whose paths count from the project's root.
set -euo pipefail
cd "$(dirname "$0")/.."

dest=$1
shift
patches=("$@")

rm -rf "$dest/src"
mkdir -p "$dest/src"
cp -r rtl model tb tests tools scripts design.json "$dest/src/"

for patch in "${patches[@]}"; do
  if [ -f "$patch" ]; then
    patch -d "$dest/src" -p1 -s --no-backup-if-mismatch < "$patch"
  else
    echo "missing patch $patch"
    exit 1
  fi
done

python3 - "$dest" <<'PYTHON'
import json
import sys

dest = sys.argv[1]
source = f"{dest}/src"
with open(f"{source}/design.json") as handle:
    design = json.load(handle)

def moved(path):
    return f"{source}/{path}"

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
# the bench runs from the project's root, so it is told where the patched cases are
bench["plusargs"] = [f"{run} +cases={source}/tests/cases/" for run in bench["plusargs"]]

with open(f"{dest}/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON
echo "$dest/src: ${#patches[@]} patches applied"
