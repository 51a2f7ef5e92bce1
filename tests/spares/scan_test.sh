#!/usr/bin/env bash
# Scan tracer against an unchained flop, with and without a spare name
set -u

slice=${SPARE_SLICE_NETLIST:?set SPARE_SLICE_NETLIST to a routed slice netlist}
top=${SPARE_TOP_NETLIST:?set SPARE_TOP_NETLIST to a routed top netlist}
work=${SPARE_TEST_WORK:-${BUILD:-build}/spare_tests}/scan
rm -rf "$work"
mkdir -p "$work"
trace="python3 tests/scan/trace_chains.py"
plant="python3 tests/spares/plant.py"
failed=0

# Run the tracer on one copy and compare its verdict with the expected one
run_case() {
  local name=$1 expected=$2 message=$3
  shift 3
  local log=$work/$name.log
  $trace "$@" --out "$work/$name" > "$log" 2>&1
  local status=$?
  grep -E '^trace: (FAIL|[0-9]+ spare|hsr_)' "$log" | sed 's/^/  /'
  if [ "$expected" = fail ] && [ "$status" -eq 0 ]; then
    echo "spare_scan_test: $name passed the tracer, see $log"
    failed=1
  elif [ "$expected" = pass ] && [ "$status" -ne 0 ]; then
    echo "spare_scan_test: $name was refused, see $log"
    failed=1
  elif ! grep -qF "$message" "$log"; then
    echo "spare_scan_test: $name gave no '$message', see $log"
    failed=1
  else
    echo "spare_scan_test: $name ${expected}ed as it should"
  fi
}

for file in "$slice" "$top"; do
  test -s "$file" || { echo "spare_scan_test: $file is missing"; exit 1; }
done

# Count the spare flops that each good netlist holds already
count() {
  sed -n "s/^trace: [0-9]* spare flops left out by name ($1.*/\\1/p" "$2"
}

echo "spare_scan_test: good netlists"
run_case slice_good pass "spare flops left out by name" --netlist "$slice" --top hsr_slice
run_case top_good pass "spare flops left out by name" --netlist "$top" --top hsr_top --block hsr_slice="$slice"
slice_own=$(count '\([0-9]*\) own' "$work/slice_good.log")
top_own=$(count '\([0-9]*\) own' "$work/top_good.log")
top_blocks=$(count '[0-9]* own, \([0-9]*\) in blocks' "$work/top_good.log")
if [ -z "$slice_own" ] || [ -z "$top_own" ] || [ -z "$top_blocks" ]; then
  echo "spare_scan_test: the good netlists gave no spare flop counts"
  exit 1
fi

# Slice with one added flop on no chain
echo "spare_scan_test: slice with one flop on no chain"
$plant netlist-flop --netlist "$slice" --top hsr_slice --name plant_flop --out "$work/slice_plain.v"
$plant netlist-flop --netlist "$slice" --top hsr_slice --name u_sad.spare_word --out "$work/slice_word.v"
$plant netlist-flop --netlist "$slice" --top hsr_slice --name spare_x01_dff_0 --out "$work/slice_spare.v"
run_case slice_plain fail "1 on no chain such as plant_flop" --netlist "$work/slice_plain.v" --top hsr_slice
run_case slice_word fail "1 on no chain such as u_sad.spare_word" --netlist "$work/slice_word.v" --top hsr_slice
run_case slice_spare pass "$((slice_own + 1)) spare flops left out by name ($((slice_own + 1)) own, 0 in blocks)" \
  --netlist "$work/slice_spare.v" --top hsr_slice

# Top with the flop in its own netlist
echo "spare_scan_test: top with one flop on no chain"
$plant netlist-flop --netlist "$top" --top hsr_top --name plant_flop --out "$work/top_plain.v"
$plant netlist-flop --netlist "$top" --top hsr_top --name spare_x01_dff_0 --out "$work/top_spare.v"
run_case top_plain fail "1 on no chain such as plant_flop" --netlist "$work/top_plain.v" --top hsr_top --block hsr_slice="$slice"
run_case top_spare pass "($((top_own + 1)) own, $top_blocks in blocks)" \
  --netlist "$work/top_spare.v" --top hsr_top --block hsr_slice="$slice"

# Top with the flop in each of the four slices
echo "spare_scan_test: top with one flop on no chain in the slice netlist"
run_case block_plain fail "4 on no chain such as u_slice0/plant_flop" \
  --netlist "$top" --top hsr_top --block hsr_slice="$work/slice_plain.v"
run_case block_spare pass "($top_own own, $((top_blocks + 4)) in blocks)" \
  --netlist "$top" --top hsr_top --block hsr_slice="$work/slice_spare.v"

if [ "$failed" -ne 0 ]; then
  echo "spare_scan_test: FAIL"
  exit 1
fi
echo "spare_scan_test: every unchained flop was refused and every spare left out"
