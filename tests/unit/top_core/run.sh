#!/bin/sh
# Build and run the core unit bench; pass extra plusargs as arguments
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/top_core}
# RTL_ROOT names another copy of rtl/, such as a patched one
rtl=${RTL_ROOT:-$root/rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

echo "Building in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -DFUNCTIONAL --top-module tb_top_core --Mdir "$build" -o tb_top_core \
  "$root/tests/unit/top_core/tb_top_core.sv" \
  "$rtl/hsr_sequencer.v" "$rtl/hsr_broadcast.v" "$rtl/hsr_merge.v" \
  "$rtl/hsr_axis_fifo.v" "$rtl/lib/hsr_sram_1p_256x32.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" >"$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "FAIL: build"; exit 1; }

echo "Running"
"$build/tb_top_core" "$@" | tee "$build/run.log"
grep -q '^PASS$' "$build/run.log"
