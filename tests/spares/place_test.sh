#!/usr/bin/env bash
# Spare placement items against a top with one spare moved into each forbidden area
set -u

def=${1:?give the spare top DEF}
distance=${SPARE_DISTANCE:-250}
work=${SPARE_PLACE_WORK:-${BUILD:-build}/spare_place_test}
rm -rf "$work"
mkdir -p "$work"
export LEVEL=top SPARE_DISTANCE=$distance
unset SPARE_USED
: "${PLATFORM_DIR:?set PLATFORM_DIR and SRAM_DIR, as make does}" "${SRAM_DIR:?set SRAM_DIR}"
: "${SLICE_VIEWS:?set SLICE_VIEWS to the folder of the slice abstract}"
for file in "$def" "$SLICE_VIEWS/hsr_slice.lef"; do
  if [ ! -s "$file" ]; then
    echo "spare_place_test: $file is missing"
    exit 1
  fi
done
failed=0

# Read the margins that the check itself takes from the top's settings
keepout=$(sed -n 's/^set phy_keepout \([0-9.]*\).*/\1/p' flow/top/config.tcl)
reach=$(sed -n 's/^set port_register_reach \([0-9.]*\).*/\1/p' flow/top/config.tcl)
if [ -z "$keepout" ] || [ -z "$reach" ]; then
  echo "spare_place_test: no phy_keepout or port_register_reach in flow/top/config.tcl"
  exit 1
fi
declare -A item=(
  [obstruction]="obstructions"
  [channel]="channels between the slices"
  [phy-keepout]="PHY keep-out of $keepout um"
  [capture-span]="capture register spans, $reach um on each side in their rows"
)

# Every obstruction of the top lies inside the PHY keep-out, so that item fails beside it
declare -A also=([obstruction]="phy-keepout")

# Run the floorplan check and show its overlap lines
check() {
  DEF=$1 openroad -exit -no_init scripts/check_floorplan.tcl > "$2" 2>&1
  local status=$?
  grep -E '^(check: [0-9]|FAIL: |pass: no spare cell overlaps)' "$2" | sed 's/^/  /'
  return $status
}

# The released layout must pass every overlap item
echo "spare_place_test: top layout $def"
check "$def" "$work/good.log"
for area in "${!item[@]}"; do
  if ! grep -qF "pass: no spare cell overlaps the ${item[$area]} (" "$work/good.log"; then
    echo "spare_place_test: the released layout did not pass '${item[$area]}', see $work/good.log"
    exit 1
  fi
done
if grep -q '^FAIL: no spare cell overlaps' "$work/good.log"; then
  echo "spare_place_test: the released layout failed an overlap item, see $work/good.log"
  exit 1
fi

for area in obstruction channel phy-keepout capture-span; do
  echo "spare_place_test: one spare moved into the $area must fail"
  if ! python3 tests/spares/plant.py def-move --def "$def" --into "$area" --phy-keepout "$keepout" --reach "$reach" \
      --lef "$PLATFORM_DIR/lef/sg13g2_stdcell.lef" --lef views/phy/sensor_rx_phy.lef --lef "$SLICE_VIEWS/hsr_slice.lef" \
      --out "$work/$area.def" > "$work/$area.plant.log" 2>&1; then
    cat "$work/$area.plant.log"
    echo "spare_place_test: no bad copy was written for the $area"
    failed=1
    continue
  fi
  sed 's/^/  /' "$work/$area.plant.log"
  cell=$(sed -n 's/^plant: moved \(\S*\) from.*/\1/p' "$work/$area.plant.log")
  if check "$work/$area.def" "$work/$area.log"; then
    echo "spare_place_test: the copy passed the check, see $work/$area.log"
    failed=1
  fi

  # The area's own item must name the moved cell, and no other overlap item may fail
  if ! grep -F "FAIL: no spare cell overlaps the ${item[$area]} (1 found in" "$work/$area.log" | grep -qF "such as $cell in"; then
    echo "spare_place_test: no failure of '${item[$area]}' naming $cell, see $work/$area.log"
    failed=1
  fi
  expected=(-e "FAIL: no spare cell overlaps the ${item[$area]} (")
  if [ -n "${also[$area]:-}" ]; then
    expected+=(-e "FAIL: no spare cell overlaps the ${item[${also[$area]}]} (")
  fi
  others=$(grep '^FAIL: no spare cell overlaps' "$work/$area.log" | grep -cvF "${expected[@]}")
  if [ "$others" -ne 0 ]; then
    echo "spare_place_test: $others other overlap items failed with the spare in the $area, see $work/$area.log"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "spare_place_test: FAIL"
  exit 1
fi
echo "spare_place_test: a spare in an obstruction, a channel, the PHY keep-out and a capture register span was rejected"
