#!/usr/bin/env bash
# Flat timing against bad inputs
set -u

: "${LAYOUT:?set LAYOUT to the place-and-route command, as make flat-timing-test does}"
work=${FLAT_TEST_WORK:-${BUILD:-build}/flat_timing_test}
rm -rf "$work"
mkdir -p "$work"

# Shorten the core clock in a copy of the functional SDC
short_sdc=$work/hsr_top_func_short.sdc
sed 's/-period 7\.8125 /-period 5.0 /' constraints/hsr_top_func.sdc > "$short_sdc"
if ! grep -q -- '-period 5.0 ' "$short_sdc"; then
  echo "flat_timing_test: the clk period was not found in constraints/hsr_top_func.sdc"
  exit 1
fi

failed=0

# Run one bad case and expect a FAIL verdict that names the fault
run_case() {
  local name=$1 expected=$2
  shift 2
  local log=$work/$name.log
  echo "flat_timing_test: $name, expecting '$expected'"
  env FLAT_CORNER=slow FLAT_MODE=func FLAT_OUT="$work/$name" "$@" $LAYOUT scripts/flat_timing.tcl > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep '^flat: ' "$log" | tail -n 1)
  echo "  ${verdict:-no verdict}"
  if [ "$status" -eq 0 ]; then
    echo "flat_timing_test: $name passed the flat run, see $log"
    failed=1
  elif ! grep -q '^flat: slow func FAIL' <<< "$verdict"; then
    echo "flat_timing_test: $name stopped without a FAIL verdict, see $log"
    failed=1
  elif ! grep -qF "$expected" <<< "$verdict"; then
    echo "flat_timing_test: $name failed for another reason, see $log"
    failed=1
  fi
}

run_case wrong_spef_path "nets without parasitics (driver u_slice3/" FLAT_SLICE_PATHS="u_slice0 u_slice1 u_slice2 u_slice2"
run_case short_period "negative setup slack" FLAT_SDC="$short_sdc"
run_case capture_floor "capture hold" FLAT_CAPTURE_HOLD_FLOOR=1.0
run_case missing_spef "missing $work/no_such.spef" FLAT_TOP_SPEF="$work/no_such.spef"

if [ "$failed" -ne 0 ]; then
  echo "flat_timing_test: FAIL"
  exit 1
fi
echo "flat_timing_test: every bad input was rejected with its own message"
