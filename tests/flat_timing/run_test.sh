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

# Run one good case and give its exit status, and read the count of spare pins it left out
run_good() {
  env FLAT_CORNER=slow FLAT_MODE=func FLAT_OUT="$work/$1" FLAT_TOP_NETLIST="$2" FLAT_TOP_SPEF="$3" \
    $LAYOUT scripts/flat_timing.tcl > "$work/$1.log" 2>&1
  echo $?
}

spare_count() {
  sed -n 's/^flat: slow func [A-Z]*, .*, \([0-9]*\) spare pins left out, .*/\1/p' "$work/$1.log"
}

run_case wrong_spef_path "nets without parasitics (driver u_slice3/" FLAT_SLICE_PATHS="u_slice0 u_slice1 u_slice2 u_slice2"
run_case short_period "negative setup slack" FLAT_SDC="$short_sdc"
run_case capture_floor "capture hold" FLAT_CAPTURE_HOLD_FLOOR=1.0
run_case missing_spef "missing $work/no_such.spef" FLAT_TOP_SPEF="$work/no_such.spef"

# Unclocked flops in copies of the top netlist, the same inputs as the flat run's
signoff=${SIGNOFF_OUT:-build/signoff}
top_netlist=${FLAT_TOP_NETLIST:-$signoff/hsr_top/layout/final.v}
top_spef=${FLAT_TOP_SPEF:-$signoff/hsr_top/parasitics/slow_1p08V_125C.spef}
flop=${FLAT_TEST_FLOP:-u_regs.frame_count[29]\$_DFFE_PP0P_}
plant="python3 tests/spares/plant.py"
if $plant unclock --netlist "$top_netlist" --instance "$flop" --out "$work/unclocked.v" \
   && $plant netlist-flop --netlist "$top_netlist" --top hsr_top --name plant_flop \
        --spef "$top_spef" --spef-out "$work/tied.spef" --out "$work/tied.v" \
   && $plant netlist-flop --netlist "$top_netlist" --top hsr_top --name spare_x01_dff_0 \
        --spef "$top_spef" --spef-out "$work/spare.spef" --out "$work/spare.v"; then
  # The clock pin is named among the unclocked register pins, singular or plural
  run_case unclocked_flop "$flop/CLK" FLAT_TOP_NETLIST="$work/unclocked.v" FLAT_TOP_SPEF="$top_spef"
  run_case tied_flop "plant_flop/CLK" FLAT_TOP_NETLIST="$work/tied.v" FLAT_TOP_SPEF="$work/tied.spef"

  # The same tied flop under a spare name is left out and counted, with the verdict of the netlist as it is
  echo "flat_timing_test: spare_flop, expecting the verdict of the netlist as it is with one more spare pin left out"
  base_status=$(run_good spare_base "$top_netlist" "$top_spef")
  spare_status=$(run_good spare_flop "$work/spare.v" "$work/spare.spef")
  grep -h '^flat: ' "$work/spare_base.log" "$work/spare_flop.log" | cut -c1-200 | sed 's/^/  /'
  base=$(spare_count spare_base)
  spare=$(spare_count spare_flop)
  if [ -z "$base" ] || [ -z "$spare" ]; then
    echo "flat_timing_test: spare_flop or spare_base gave no spare pin count, see $work"
    failed=1
  elif [ "$spare_status" -ne "$base_status" ] || [ "$spare" -ne $((base + 1)) ] \
       || grep '^flat: ' "$work/spare_flop.log" | grep -q spare_x01_dff_0; then
    echo "flat_timing_test: spare_flop was not left out as the only change ($spare against $base pins), see $work/spare_flop.log"
    failed=1
  else
    echo "flat_timing_test: spare_flop left out, $spare spare pins against $base"
  fi
else
  echo "flat_timing_test: the unclocked copies of $top_netlist were not written"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "flat_timing_test: FAIL"
  exit 1
fi
echo "flat_timing_test: every bad input was rejected with its own message, and the spare flop was left out"
