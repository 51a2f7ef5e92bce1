#!/usr/bin/env bash
# Spare distance check against a layout with one cluster removed
set -u

level=${1:?give the level, slice or top}
def=${2:?give the spare DEF}
distance=${SPARE_DISTANCE:-250}
work=${SPARE_TEST_WORK:-${BUILD:-build}/spare_tests}/distance_$level
rm -rf "$work"
mkdir -p "$work"
export LEVEL=$level SPARE_DISTANCE=$distance
: "${PLATFORM_DIR:?set PLATFORM_DIR and SRAM_DIR, as make does}" "${SRAM_DIR:?set SRAM_DIR}"
if [ "$level" = top ]; then
  : "${SLICE_VIEWS:?set SLICE_VIEWS to the folder of the slice abstract}"
fi

if [ ! -s "$def" ]; then
  echo "spare_distance_test: $def is missing"
  exit 1
fi

# Run the floorplan check and show its spare lines
check() {
  DEF=$1 openroad -exit -no_init scripts/check_floorplan.tcl > "$2" 2>&1
  local status=$?
  grep -E '^(spares: |check: [0-9]|(pass|FAIL): .*spare)' "$2" | sed 's/^/  /'
  return $status
}
item="every logic cell lies within $distance um of a spare cluster"

# The layout as it is must pass the distance item
echo "spare_distance_test: $level layout $def"
check "$def" "$work/good.log"
if ! grep -q "^pass: $item" "$work/good.log"; then
  echo "spare_distance_test: the distance item did not pass on $def, see $work/good.log"
  exit 1
fi

# Remove the cluster whose loss leaves a cell farthest out
if ! DEF=$def OUT=$work/dropped.def openroad -exit -no_init tests/spares/drop_cluster.tcl > "$work/drop.log" 2>&1; then
  grep '^drop_cluster: ' "$work/drop.log"
  echo "spare_distance_test: no bad copy was written, see $work/drop.log"
  exit 1
fi
grep '^drop_cluster: ' "$work/drop.log" | sed 's/^/  /'

echo "spare_distance_test: the copy with one cluster removed must fail"
check "$work/dropped.def" "$work/dropped.log"
status=$?
if [ "$status" -eq 0 ]; then
  echo "spare_distance_test: the copy passed the check, see $work/dropped.log"
  exit 1
fi
if ! grep -q "^FAIL: $item" "$work/dropped.log"; then
  echo "spare_distance_test: the copy failed for another reason, see $work/dropped.log"
  exit 1
fi
echo "spare_distance_test: the copy was rejected by the distance item"
