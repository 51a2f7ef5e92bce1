#!/usr/bin/env bash
# Slice unit bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/slice}
rtl_dir=${RTL_DIR:-$root/rtl/slice}

# Fail when a tool or the kit is missing
if ! command -v verilator >/dev/null; then
  echo "slice bench: verilator not found" >&2
  exit 1
fi
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "slice bench: PDK_ROOT does not hold ihp-sg13g2" >&2
  exit 1
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Build
mkdir -p "$build"
echo "slice bench: building in $build"
verilator --binary --timing -j 4 -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module hsr_slice_tb --Mdir "$build/obj" -o hsr_slice_tb \
  "$root/tests/unit/slice/hsr_slice_tb.sv" \
  "$rtl_dir"/*.v \
  "$root/rtl/lib/hsr_clock_gate.v" \
  "$root/rtl/lib/hsr_sram_1p_512x64.v" \
  "$root/rtl/lib/hsr_sram_2p_512x32.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_stdcell.v" \
  "$cells/sg13g2_udp.v" > "$build/build.log" 2>&1 || {
    tail -n 30 "$build/build.log"
    echo "slice bench: build failed" >&2
    exit 1
  }

# Run
echo "slice bench: running"
"$build/obj/hsr_slice_tb" +verilator+rand+reset+2 | tee "$build/run.log"
grep -q "^slice bench: [0-9]* passed, 0 failed$" "$build/run.log"
