#!/usr/bin/env bash
# PHY rail check against known and bad routes
set -u

: "${PHY_RAILS_DEF:?set PHY_RAILS_DEF to the routed top DEF, as make phy-rails-test does}"
: "${PHY_RAILS_TECH_LEF:?set PHY_RAILS_TECH_LEF to the technology LEF of the kit}"
python=${PHY_RAILS_PYTHON:-python3}
phy_lef=views/phy/sensor_rx_phy.lef
here=tests/phy_rails
work=${PHY_RAILS_TEST_WORK:-${BUILD:-build}/phy_rails_test}
rm -rf "$work"
mkdir -p "$work"
failed=0

measure() {
  local def=$1 tech=$2 log=$3
  "$python" scripts/phy_rails.py --def "$def" --tech-lef "$tech" --lef "$phy_lef" > "$log" 2>&1
}

# Check the solve on straight Metal5 bars, whose drop is the sheet resistance times the squares
sheet=$(awk '/^LAYER Metal5/ { inside = 1 } inside && /RESISTANCE RPERSQ/ { print $3; exit }' "$PHY_RAILS_TECH_LEF")
if [ -z "$sheet" ]; then
  echo "phy_rails_test: no Metal5 sheet resistance in $PHY_RAILS_TECH_LEF"
  exit 1
fi
echo "phy_rails_test: straight bars at $sheet ohm/sq"
measure "$here/straight.def" "$PHY_RAILS_TECH_LEF" "$work/straight.log"
for rail in "VDDRX 0.6" "VSSRX 5.8"; do
  set -- $rail
  expected=$(awk -v sheet="$sheet" -v squares="$2" 'BEGIN { printf "%.3f", sheet * squares * 10 }')
  measured=$(awk -v rail="$1" '$2 == rail && $5 ~ /PASS|FAIL/ { print $3 }' "$work/straight.log")
  if [ -z "$measured" ]; then
    echo "phy_rails_test: no drop for $1 on the straight bars, see $work/straight.log"
    failed=1
  elif awk -v a="$measured" -v b="$expected" 'BEGIN { exit !(a - b > 0.005 * b || b - a > 0.005 * b) }'; then
    echo "phy_rails_test: $1 drops $measured mV on $2 squares, expected $expected mV"
    failed=1
  else
    echo "  $1 $measured mV, expected $expected mV"
  fi
done

# The routed top must pass before its bad copies mean anything
if [ ! -s "$PHY_RAILS_DEF" ]; then
  echo "phy_rails_test: $PHY_RAILS_DEF is missing, route the top first"
  exit 1
fi
echo "phy_rails_test: routed top $PHY_RAILS_DEF"
if ! measure "$PHY_RAILS_DEF" "$PHY_RAILS_TECH_LEF" "$work/routed.log"; then
  grep "FAILED" "$work/routed.log"
  echo "phy_rails_test: the routed top fails already, so the bad copies prove nothing"
  exit 1
fi
grep "PASS," "$work/routed.log" | sed 's/^/  /'

# Run one bad copy and expect a failure that names the fault
run_case() {
  local name=$1 expected=$2 def=$3 tech=$4
  local log=$work/$name.log
  echo "phy_rails_test: $name, expecting '$expected'"
  measure "$def" "$tech" "$log"
  local status=$?
  echo "  $(grep -m 1 'FAILED' "$log" || echo 'no failure')"
  if [ "$status" -eq 0 ]; then
    echo "phy_rails_test: $name passed, see $log"
    failed=1
  elif ! grep -q "FAILED.*$expected" "$log"; then
    echo "phy_rails_test: $name failed for another reason, see $log"
    failed=1
  fi
  if [ "$def" != "$PHY_RAILS_DEF" ]; then
    rm -f "$def"
  fi
}

bad_def() {
  "$python" $here/make_bad.py "$@" || { echo "phy_rails_test: could not plant the fault ($*)"; failed=1; }
}

bad_def narrow VSSRX "$PHY_RAILS_DEF" "$work/narrow.def"
run_case narrow "VSSRX drops .* over the" "$work/narrow.def" "$PHY_RAILS_TECH_LEF"
bad_def drop-net VSSRX "$PHY_RAILS_DEF" "$work/no_rail.def"
run_case no_rail "VSSRX has no special route" "$work/no_rail.def" "$PHY_RAILS_TECH_LEF"
bad_def drop-pin VDDRX "$PHY_RAILS_DEF" "$work/no_pin.def"
run_case no_pin "VDDRX has no block pin" "$work/no_pin.def" "$PHY_RAILS_TECH_LEF"
bad_def drop-vias VSSRX "$PHY_RAILS_DEF" "$work/open.def"
run_case open "VSSRX route is open" "$work/open.def" "$PHY_RAILS_TECH_LEF"

# Drop the TopMetal1 sheet resistance from a copy of the technology LEF
sed '/^LAYER TopMetal1/,/^END TopMetal1/{/RESISTANCE RPERSQ/d}' "$PHY_RAILS_TECH_LEF" > "$work/no_sheet.lef"
run_case no_sheet "TopMetal1, whose sheet resistance" "$PHY_RAILS_DEF" "$work/no_sheet.lef"

if [ "$failed" -ne 0 ]; then
  echo "phy_rails_test: FAIL"
  exit 1
fi
echo "phy_rails_test: the straight bars measure as expected, and every bad route was rejected with its own message"
