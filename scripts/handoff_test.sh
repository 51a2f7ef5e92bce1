#!/usr/bin/env bash
# Hand-off read-back test

set -u

: "${LAYOUT:?set LAYOUT to the place-and-route command, as make handoff-test does}"
make_command=${MAKE:-make}
handoff=$(realpath "$HANDOFF")
work=$HANDOFF_TEST
rm -rf "$work"
mkdir -p "$work"

# Link every view of the hand-off into a tree of its own
make_tree() {
  local tree=$1
  mkdir -p "$tree"
  cp "$handoff/manifest.csv" "$tree/"
  tail -n +2 "$handoff/manifest.csv" | cut -d, -f1 | while read -r view; do
    mkdir -p "$tree/$(dirname "$view")"
    ln -s "$handoff/$view" "$tree/$view"
  done
}

# Read one tree through the make target
read_tree() {
  local tree=$1 view=$2
  local options=(HANDOFF_READ_ROOT="$tree" HANDOFF_READ_WORK="$tree.work")
  if [ "$view" = listing ]; then
    options+=(HANDOFF_READ_LISTING=1)
  else
    options+=(HANDOFF_READ_ONLY="$view")
  fi
  $make_command -s --no-print-directory handoff-readback "${options[@]}" > "$tree.log" 2>&1
}

failures=0
cases=0

# Run one case: NAME VIEW EXPECTED_TEXT, with the bad copy made by the function bad_NAME
run_case() {
  local name=$1 view=$2 expected=$3
  local tree=$work/$name
  cases=$((cases + 1))
  make_tree "$tree"
  if [ "$view" != listing ]; then
    rm "$tree/$view"
  fi
  "bad_$name" "$handoff/$view" "$tree/$view" "$tree"
  if read_tree "$tree" "$view"; then
    echo "handoff-test: $name passed the read-back, it should have failed"
    failures=$((failures + 1))
  elif ! grep -q -- "$expected" "$tree.log"; then
    echo "handoff-test: $name failed, but not with \"$expected\":"
    grep "readback: FAIL" "$tree.log" | head -n 3
    failures=$((failures + 1))
  else
    echo "handoff-test: $name rejected as it should be: $(grep -m1 'readback: FAIL' "$tree.log" | cut -c1-160)"
  fi
}

# Bad copies
bad_liberty_truncated() { head -c $(($(stat -c %s "$1") / 2)) "$1" > "$2"; }
bad_lef_truncated() { head -c $(($(stat -c %s "$1") / 2)) "$1" > "$2"; }
bad_lef_unclosed() { head -n -2 "$1" > "$2"; }
bad_gds_truncated() { head -c $(($(stat -c %s "$1") / 2)) "$1" > "$2"; }
bad_netlist_truncated() { head -c $(($(stat -c %s "$1") / 2)) "$1" > "$2"; }
bad_sdc_unmatched() { sed 's/get_ports {result_row}/get_ports {result_rows}/' "$1" > "$2"; }
bad_sdc_sourced() { { echo "source /opt/signoff/sdc.tcl"; cat "$1"; } > "$2"; }
bad_spef_half() {
  local nets
  nets=$(grep -c '^\*D_NET' "$1")
  awk -v keep=$((nets / 2)) '/^\*D_NET/ { count++ } count > keep { exit } { print }' "$1" > "$2"
}
bad_table_short() { grep -v '^u_slice3,' "$1" > "$2"; }
bad_listing_missing() { rm "$3/hsr_slice/hsr_slice.v"; }
bad_listing_extra() { echo "stray" > "$3/hsr_slice/notes.txt"; }
bad_listing_changed() { rm "$3/hsr_slice/hsr_slice_func.sdc"; { cat "$handoff/hsr_slice/hsr_slice_func.sdc"; echo "# edited"; } > "$3/hsr_slice/hsr_slice_func.sdc"; }

echo "handoff-test: bad copies of the slice views, trees in $work"
run_case liberty_truncated hsr_slice/hsr_slice_slow_1p08V_125C.lib "syntax error"
run_case lef_truncated hsr_slice/hsr_slice.lef "Unexpected end of file"
run_case lef_unclosed hsr_slice/hsr_slice.lef "does not end with END hsr_slice"
run_case gds_truncated hsr_slice/hsr_slice.gds "Unexpected end-of-file"
run_case netlist_truncated hsr_slice/hsr_slice.v "syntax error"
run_case sdc_unmatched hsr_slice/hsr_slice_func.sdc "result_rows"
run_case sdc_sourced hsr_slice/hsr_slice_func.sdc "is not a plain constraint"
run_case spef_half hsr_slice/hsr_slice_typ_1p20V_25C.spef "loaded drivers without wires"
run_case table_short budgets/slice_ports.csv "do not list the same ports"
run_case listing_missing listing "hsr_slice/hsr_slice.v is listed but missing"
run_case listing_extra listing "hsr_slice/notes.txt is not listed"
run_case listing_changed listing "differs from its checksum"

# The untouched views must pass the same reads
make_tree "$work/good"
for view in hsr_slice/hsr_slice_slow_1p08V_125C.lib hsr_slice/hsr_slice.lef hsr_slice/hsr_slice.gds hsr_slice/hsr_slice.v \
    hsr_slice/hsr_slice_func.sdc hsr_slice/hsr_slice_typ_1p20V_25C.spef budgets/slice_ports.csv listing; do
  cases=$((cases + 1))
  if read_tree "$work/good" "$view"; then
    echo "handoff-test: good $view passed"
  else
    echo "handoff-test: good $view failed:"
    grep "readback: FAIL" "$work/good.log" | head -n 3
    failures=$((failures + 1))
  fi
done

# Budgets of 1 ns must put rows over
cases=$((cases + 1))
table=$work/budgets_tight.csv
TOP_NETLIST=$handoff/hsr_top/hsr_top.v SLICE_NETLIST=$handoff/hsr_slice/hsr_slice.v \
  TOP_SPEF=$handoff/hsr_top/hsr_top_slow_1p08V_125C.spef SLICE_SPEF=$handoff/hsr_slice/hsr_slice_slow_1p08V_125C.spef \
  TABLE=$table TOP_BUDGET=1.0 SLICE_BUDGET=1.0 SETUP_UNCERTAINTY=0.25 THREADS=${HANDOFF_THREADS:-4} \
  $LAYOUT flow/handoff/budgets.tcl > "$work/budgets_tight.log" 2>&1
over=$(grep -c ',OVER$' "$table" 2>/dev/null)
if [ "${over:-0}" -gt 0 ]; then
  echo "handoff-test: budgets of 1 ns put $over rows over, as they should"
else
  echo "handoff-test: budgets of 1 ns put no row over"
  tail -n 5 "$work/budgets_tight.log"
  failures=$((failures + 1))
fi

if [ $failures -gt 0 ]; then
  echo "handoff-test: FAIL, $failures of $cases cases"
  exit 1
fi
echo "handoff-test: PASS, $cases cases"
