#!/usr/bin/env bash
# Idle-power judge against a saved measurement
set -u

run=${POWER_JUDGE_RUN:?set POWER_JUDGE_RUN to the folder of a saved idle-power run}
gates=${POWER_GATES:?set POWER_GATES to the release clock gate count}
ceiling=${POWER_CEILING_MW:?set POWER_CEILING_MW to the release full-load ceiling}
work=${POWER_JUDGE_WORK:-${BUILD:-build}/power_judge}
judge="python3 scripts/idle_power.py"
failed=0

for file in windows.json gate.log activity.vcd inputs/hsr_top.v inputs/hsr_slice.v \
    reports/full_power.rpt reports/full_macros.rpt reports/full_annotation.rpt reports/full_instances.rpt \
    reports/idle_power.rpt reports/idle_macros.rpt reports/idle_annotation.rpt reports/idle_instances.rpt; do
  if [ ! -s "$run/$file" ]; then
    echo "power_judge_test: $run/$file is missing"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# Split the saved dump with the given gate count
split() {
  local out=$1 count=$2 slice=${3:-$run/inputs/hsr_slice.v}
  mkdir -p "$out"
  $judge split --windows "$run/windows.json" --log "$run/gate.log" --vcd "$run/activity.vcd" \
    --top-netlist "$run/inputs/hsr_top.v" --slice-netlist "$slice" --out "$out" --gates "$count"
}

# Judge a folder of reports, linking the saved ones in first unless it has its own
judge() {
  local out=$1
  shift
  mkdir -p "$out"
  [ -e "$out/full_power.rpt" ] || ln -sf "$(cd "$run/reports" && pwd)"/*.rpt "$out/"
  $judge judge --reports "$out" "$@"
}

# Run one case and require its exit status and message
expect() {
  local name=$1 verdict=$2 message=$3
  shift 3
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(IDLE POWER|power: full-load|scale_full: full load)' "$log" | sed 's/^/  /'
  if [ "$verdict" = fail ] && [ "$status" -eq 0 ]; then
    echo "power_judge_test: $name went through, see $log"
    failed=1
  elif [ "$verdict" = pass ] && [ "$status" -ne 0 ]; then
    echo "power_judge_test: $name was refused (exit $status), see $log"
    failed=1
  elif ! grep -qE "$message" "$log"; then
    echo "power_judge_test: $name gave no '$message', see $log"
    failed=1
  else
    echo "power_judge_test: $name ${verdict}ed as it should"
  fi
}

echo "power_judge_test: saved run $run, $gates clock gates, full load up to $ceiling mW"

# The release's own settings must pass the saved run
echo "power_judge_test: the release settings on the saved run"
expect release_gates pass "power: idle gate" split "$work/release_gates" "$gates"
rm -f "$work/release_gates"/*.vcd
shut=$(grep -cE "^power: idle gate .* = 0, 0 changes, clock|^power: idle gate .* = 1, 0 changes, clock .*, 0 changes, its clock input .* still$" \
  "$work/release_gates.log")
echo "  power: $shut clock gates found shut through the idle window"
if [ "$shut" -ne "$gates" ]; then
  echo "power_judge_test: $shut of $gates clock gates listed shut, see $work/release_gates.log"
  failed=1
fi
expect release_ceiling pass "^IDLE POWER PASS" judge "$work/release_ceiling" --full-ceiling "$ceiling"

# Any other gate count must fail before the dump is read
echo "power_judge_test: gate counts other than the release's"
expect gates_more fail "^IDLE POWER ERROR $gates clock gates found in the netlists, expected $((gates + 1))$" \
  split "$work/gates_more" $((gates + 1))
expect gates_fewer fail "^IDLE POWER ERROR $gates clock gates found in the netlists, expected $((gates - 1))$" \
  split "$work/gates_fewer" $((gates - 1))

# A slice netlist with its first clock gate removed leaves four gates short
mkdir -p "$work/gate_removed"
awk '!done && / sg13g2_[A-Za-z0-9_]*lgcp_[0-9]+ / { skip = 1 }
     skip { if (/\);/) { skip = 0; done = 1 }; next }
     { print }' "$run/inputs/hsr_slice.v" > "$work/gate_removed/hsr_slice.v"
expect gate_removed fail "^IDLE POWER ERROR $((gates - 4)) clock gates found in the netlists, expected $gates$" \
  split "$work/gate_removed" "$gates" "$work/gate_removed/hsr_slice.v"

# A full-load figure 1% above the ceiling must fail on the ceiling alone
echo "power_judge_test: full load above the ceiling"
expect over_ceiling_reports pass "^scale_full: full load" python3 tests/idle_power/scale_full.py \
  --reports "$run/reports" --figures "$work/release_ceiling/figures.json" --above-mw "$ceiling" --out "$work/over_ceiling"
expect over_ceiling fail "OVER the ceiling of $(printf %.2f "$ceiling") mW" judge "$work/over_ceiling" --full-ceiling "$ceiling"
if ! grep -q "^IDLE POWER FAIL" "$work/over_ceiling.log"; then
  echo "power_judge_test: over_ceiling gave no IDLE POWER FAIL verdict"
  failed=1
fi

# The judge must refuse to run without a ceiling
expect no_ceiling fail "no full-load ceiling given" judge "$work/no_ceiling"

if [ "$failed" -ne 0 ]; then
  echo "power_judge_test: FAIL"
  exit 1
fi
echo "power_judge_test: the release settings passed, every bad input was rejected"
