#!/usr/bin/env bash
# Floorplan check against a bad slice layout
set -u

cases=tests/cases/floorplan
log=${BUILD:-build}/check_floorplan_test.log
mkdir -p "$(dirname "$log")"

echo "check_floorplan_test: running the check on $cases/bad_slice.def"
LEVEL=slice DEF=$cases/bad_slice.def openroad -exit -no_init scripts/check_floorplan.tcl > "$log" 2>&1
status=$?
grep -E '^(FAIL|check):' "$log"

if [ "$status" -eq 0 ]; then
  echo "check_floorplan_test: the bad layout passed the check"
  exit 1
fi
if ! grep -q '^check: .* checks, .* failed' "$log"; then
  echo "check_floorplan_test: the check stopped before its summary, see $log"
  exit 1
fi
while IFS= read -r expected; do
  if ! grep -qF "$expected" "$log"; then
    echo "check_floorplan_test: missing '$expected'"
    exit 1
  fi
done < "$cases/bad_slice.expected"
echo "check_floorplan_test: the bad layout was rejected for each planted fault"
