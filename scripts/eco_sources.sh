#!/usr/bin/env bash
# Patched source copy
set -euo pipefail

copy=$1
shift
staging=$copy.staging
rm -rf "$staging"
mkdir -p "$staging"

# Copy the sources that the patches may touch
cp -r rtl tb model tests design.json "$staging"/
rm -rf "$staging"/tests/cases/floorplan

# Point the design description at the copy
python3 - "$staging/design.json" "$copy" <<'PY'
import json, sys
path, copy = sys.argv[1], sys.argv[2]
design = json.load(open(path))
moved = lambda name: f"{copy}/{name}" if name.split("/")[0] in ("rtl", "tb", "tests", "model") else name
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["model"] = moved(design["model"])
open(path, "w").write(json.dumps(design, indent=2) + "\n")
PY

# Apply the patches
for patch in "$@"; do
  echo "eco: applying $patch"
  patch -p1 --no-backup-if-mismatch -s -d "$staging" < "$patch"
done

# Generate the cases of the counter run from the patched model
python3 "$staging/tests/gen_cases.py" counters

# Keep unchanged files as they were
mkdir -p "$copy"
rsync -rc --delete "$staging"/ "$copy"/
rm -rf "$staging"
echo "eco: patched sources in $copy"
