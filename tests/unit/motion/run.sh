#!/bin/sh
# Build and run the motion unit testbench with Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/motion}
# RTL_ROOT names another copy of rtl/, such as a patched one
rtl=${RTL_ROOT:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

echo "building in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module tb_hsr_motion --Mdir "$build" -o tb_hsr_motion \
  "$root"/tests/unit/motion/tb_hsr_motion.sv \
  "$rtl"/motion/*.v \
  "$rtl"/lib/hsr_sram_1p_256x32.v \
  "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}

echo "running"
"$build"/tb_hsr_motion | tee "$build/run.log"
grep -qx PASS "$build/run.log"
