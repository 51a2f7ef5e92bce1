#!/usr/bin/env bash
# Workload run of a patched copy, from the project root
set -u

copy=${1:?usage: copy_workload.sh COPY BUILD}
build=${2:?usage: copy_workload.sh COPY BUILD}
threads=${POWER_THREADS:-4}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Take the copy's RTL and bench, with the PHY model in place of its stub
for file in "$copy/tb/hsr_tb_pkg.sv" "$copy/tb/sensor_rx_phy_model.sv" "$copy/tb/hsr_tb.sv" "$copy/rtl/hsr_top.v"; do
  [ -f "$file" ] || { echo "power: $file is missing"; exit 1; }
done
rtl=$(ls "$copy"/rtl/*.v "$copy"/rtl/slice/*.v "$copy"/rtl/motion/*.v "$copy"/rtl/lib/*.v)
kit="$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v $pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  kit="$kit $pdk/sg13g2_sram/verilog/$macro.v"
done
bench="$copy/tb/hsr_tb_pkg.sv $copy/tb/sensor_rx_phy_model.sv $copy/tb/hsr_tb.sv"

# Build
mkdir -p "$build"
echo "power: building the workload run of $copy in $build"
# shellcheck disable=SC2086
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
     -DFUNCTIONAL --top-module hsr_tb -Mdir "$build/obj" -o hsr_tb \
     $bench $rtl $kit > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "power: the workload run of $copy did not build, see $build/build.log"
  exit 1
fi

# Run, from the root, where the bench finds its cases
"$build/obj/hsr_tb" +test=workload +period_ns=7.8125 > "$build/workload.log" 2>&1
last=$(grep -v -E "^(- |FIGURE )" "$build/workload.log" | tail -n 1)
if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$build/workload.log"; then
  grep -m 5 -E "ERROR|BENCH FAIL|%Error" "$build/workload.log"
  echo "power: the workload run of $copy failed, see $build/workload.log"
  exit 1
fi
echo "power: workload run of $copy passed"
