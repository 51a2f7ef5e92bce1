#!/bin/sh
# Register block ordering and reset race checks
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_ROOT:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit/regs_order}
bench=tb_regs_order
started=$(date +%s)

# Check the sources and tools
missing=0
for file in hsr_top.v hsr_regs.v hsr_reset_stage.v lib/hsr_reset_sync.v lib/hsr_sync.v; do
  [ -f "$rtl/$file" ] || { echo "FAIL: no $rtl/$file"; missing=1; }
done
for tool in verilator yosys python3; do
  command -v $tool >/dev/null || { echo "FAIL: $tool is not installed"; missing=1; }
done
[ -d "${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref" ] || { echo "FAIL: no PDK under PDK_ROOT"; missing=1; }
[ $missing -eq 0 ] || { echo "FAIL"; exit 1; }
mkdir -p "$build"
rm -f "$build/top.json" "$build/race.txt" "$build/run.log"

# Structural check of the deciding flops' fan-in
echo "reset_race: netlist of $rtl"
race=FAIL
if RTL_ROOT=$rtl RACE_NETLIST=$build/top.json yosys -q -l "$build/yosys.log" -c "$here/reset_race.tcl" \
    > /dev/null 2>&1; then
  python3 "$here/reset_race.py" "$build/top.json" --summary "$build/race.txt" > "$build/reset_race.log" 2>&1
  status=$?
  cat "$build/reset_race.log"
  [ $status -eq 0 ] && race=PASS
else
  tail -n 20 "$build/yosys.log"
  echo "FAIL: the netlist for reset_race was not written"
fi
echo "reset_race: $race"

# Force the split states only where the check finds their path and the bench can name the registers
plusargs=""
defines=""
if [ -f "$build/race.txt" ]; then
  grep -q '^core_reset_state ' "$build/race.txt" && plusargs="$plusargs +race_core_reset"
  grep -q '^flop_cleared_by_the_register_reset handshake ' "$build/race.txt" && \
    plusargs="$plusargs +race_register_reset"
  if python3 - "$build/top.json" <<'PYTHON'
import json, sys
names = json.load(open(sys.argv[1]))["modules"]["hsr_top"]["netnames"]
wanted = ["write_wait", "table_state", "tbl_req", "tbl_addr", "aw_held", "w_held", "s_axil_bvalid", "s_axil_bresp"]
sys.exit(0 if all(f"u_regs.{name}" in names for name in wanted) else 1)
PYTHON
  then
    defines="-DFORCE_NAMES"
  fi
else
  # Without the check, assume both races and look for the registers in the source
  plusargs="+race_core_reset +race_register_reset"
  found=1
  for name in write_wait table_state tbl_req tbl_addr aw_held w_held s_axil_bvalid s_axil_bresp; do
    grep -Eq "^ *(output +)?reg\b.*\b$name\b" "$rtl/hsr_regs.v" || found=0
  done
  [ $found -eq 1 ] && defines="-DFORCE_NAMES"
fi

# Build and run the bench
echo "$bench: building in $build/obj"
sim=FAIL
# shellcheck disable=SC2086
if verilator --binary --timing -j 2 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    --timescale 1ns/1ps $defines --top-module $bench --Mdir "$build/obj" -o $bench \
    "$here/$bench.sv" "$rtl/hsr_regs.v" "$rtl/hsr_reset_stage.v" "$rtl/lib/hsr_reset_sync.v" \
    "$rtl/lib/hsr_sync.v" > "$build/build.log" 2>&1; then
  echo "$bench: running with${plusargs:- no race plusargs}"
  # shellcheck disable=SC2086
  "$build/obj/$bench" $plusargs > "$build/run.log" 2>&1
  cat "$build/run.log"
  grep -q "^$bench: PASS$" "$build/run.log" && sim=PASS
  grep -q "^$bench: \(PASS\|FAIL\)" "$build/run.log" || echo "FAIL: $bench ended without its result line"
else
  tail -n 30 "$build/build.log"
  echo "FAIL: $bench did not build"
fi

# Summary
echo "Results ($(( $(date +%s) - started )) s)"
echo "  reset_race                           $race"
if [ -f "$build/run.log" ]; then
  grep -E '^[a-z_0-9]+ +(PASS|FAIL)$' "$build/run.log" | sed 's/^/  /'
fi
if [ $race = PASS ] && [ $sim = PASS ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
