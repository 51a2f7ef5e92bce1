#!/usr/bin/env bash
# Floorplan scan items against an unconnected flop, with and without a spare name
set -u

level=${1:?give the level, slice or top}
def=${2:?give a placed or routed DEF}
work=${SPARE_TEST_WORK:-${BUILD:-build}/spare_tests}/floorplan_$level
rm -rf "$work"
mkdir -p "$work"
export LEVEL=$level
unset SPARE_DISTANCE
: "${PLATFORM_DIR:?set PLATFORM_DIR and SRAM_DIR, as make does}" "${SRAM_DIR:?set SRAM_DIR}"
if [ "$level" = top ]; then
  : "${SLICE_VIEWS:?set SLICE_VIEWS to the folder of the slice abstract}"
fi
if [ ! -s "$def" ]; then
  echo "spare_floorplan_test: $def is missing"
  exit 1
fi
failed=0
enable="scan_en reaches every scan flop"
chains="every scan flop is on exactly one chain"

# Run the floorplan check and show its scan lines
check() {
  DEF=$1 openroad -exit -no_init scripts/check_floorplan.tcl > "$2" 2>&1
  local status=$?
  grep -E "^(pass|FAIL): ($enable|$chains|[0-9]+ spare flops)|^check: [0-9]" "$2" | sed 's/^/  /'
  return $status
}

expect() {
  local log=$1 line=$2
  if ! grep -qF "$line" "$log"; then
    echo "spare_floorplan_test: no '$line' in $log"
    failed=1
  fi
}

echo "spare_floorplan_test: $level layout $def"
check "$def" "$work/good.log"
expect "$work/good.log" "pass: $enable"
expect "$work/good.log" "pass: $chains"
spares=$(sed -n 's/^pass: \([0-9]*\) spare flops left out by name.*/\1/p' "$work/good.log")
if [ -z "$spares" ]; then
  echo "spare_floorplan_test: the check gave no spare flop count, see $work/good.log"
  exit 1
fi

echo "spare_floorplan_test: one unconnected flop named plant_flop must fail both scan items"
python3 tests/spares/plant.py def-flop --def "$def" --name plant_flop --out "$work/plain.def"
if check "$work/plain.def" "$work/plain.log"; then
  echo "spare_floorplan_test: the copy passed the check"
  failed=1
fi
expect "$work/plain.log" "FAIL: $enable"
expect "$work/plain.log" "FAIL: $chains (1 missed, 0 repeated, such as plant_flop)"
expect "$work/plain.log" "pass: $spares spare flops left out by name"

echo "spare_floorplan_test: the same flop named spare_x01_dff_0 must be left out"
python3 tests/spares/plant.py def-flop --def "$def" --name spare_x01_dff_0 --out "$work/spare.def"
check "$work/spare.def" "$work/spare.log"
expect "$work/spare.log" "pass: $enable"
expect "$work/spare.log" "pass: $chains"
expect "$work/spare.log" "pass: $((spares + 1)) spare flops left out by name"

echo "spare_floorplan_test: a spare flop reached by scan_en must fail the spare item"
python3 tests/spares/plant.py def-flop --def "$def" --name spare_x01_dff_0 --sce scan_en --out "$work/enabled.def"
if check "$work/enabled.def" "$work/enabled.log"; then
  echo "spare_floorplan_test: the copy passed the check"
  failed=1
fi
expect "$work/enabled.log" "FAIL: $((spares + 1)) spare flops left out by name, none on scan_en or a chain (1 on scan_en, 0 on chains, such as spare_x01_dff_0)"

if [ "$failed" -ne 0 ]; then
  echo "spare_floorplan_test: FAIL"
  exit 1
fi
echo "spare_floorplan_test: the unconnected flop and the enabled spare were rejected, the spare left out"
