#!/bin/sh
# Write data unknown until the first write
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=tb_regs_wdata_unknown
build=${BUILD_DIR:-$root/build/metal_unit_x}

fail() {
  echo "unit-metal-x: FAIL, $*"
  exit 1
}

# With --expect-miss LINE the bench must end with LINE, every error must be on w_data,
# and one of them must be w_data known after the reset
miss=""
if [ "${1:-}" = "--expect-miss" ]; then
  [ $# -ge 2 ] || fail "--expect-miss needs the bench's last line"
  miss=$2
  shift 2
fi
[ $# -eq 1 ] || fail "give the folder of a patched copy"
copy=$1
case $copy in /*) ;; *) copy=$root/$copy ;; esac
[ -n "${SIMULATE:-}" ] || fail "no simulator command in SIMULATE, run it through make unit-metal-x"

# List the bench first, so that its time scale holds for the RTL
for file in rtl/hsr_regs.v rtl/lib/hsr_sync.v rtl/lib/hsr_reset_sync.v; do
  [ -f "$copy/$file" ] || fail "no $file in $copy, make the copy first"
done
mkdir -p "$build"
printf '%s\n' "$root/eco/release_1_4/unit/$bench.sv" "$copy/rtl/hsr_regs.v" "$copy/rtl/lib/hsr_sync.v" \
  "$copy/rtl/lib/hsr_reset_sync.v" > "$build/files.f"

# Run
echo "unit-metal-x: running $bench on $copy, log in $build/run.log"
start=$(date +%s%N)
status=0
timeout 600 sh -c "$SIMULATE" > "$build/run.log" 2>&1 || status=$?
grep -E '^(  |Reset|Idle|Reads|Write|cfg_rst_n|PASS|FAIL)' "$build/run.log"
echo "unit-metal-x: simulator exit $status after $(( ($(date +%s%N) - start) / 1000000 )) ms"
[ $status -ne 124 ] || fail "$bench timed out"
last=$(grep -E '^(PASS|FAIL: )' "$build/run.log" | tail -n 1)
[ -n "$last" ] || { tail -n 20 "$build/run.log"; fail "$bench ended without its PASS or FAIL line (exit $status)"; }

# Judge by the bench's own last line
if [ -n "$miss" ]; then
  [ "$last" = "$miss" ] || fail "$bench ended with '$last', not '$miss'"
  others=$(grep '^FAIL: ' "$build/run.log" | grep -v '^FAIL: w_data ' | grep -vxF "$miss")
  [ -z "$others" ] || fail "$bench failed other checks: $others"
  grep -q '^FAIL: w_data known after reset' "$build/run.log" || fail "$bench did not find w_data known after reset"
  echo "unit-metal-x: $bench failed on $copy as expected ($last)"
  exit 0
fi
[ $status -eq 0 ] || fail "$bench exited with $status"
if [ "$last" != "PASS" ] || grep -q '^FAIL: ' "$build/run.log"; then
  fail "$bench"
fi
echo "unit-metal-x: PASS"
