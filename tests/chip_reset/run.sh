#!/bin/sh
# Build and run the core reset bench
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/chip_reset}
here=$root/tests/chip_reset
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# RTL_ROOT names a copy of rtl/ with its design.json beside it
rtl=$(cd "${RTL_ROOT:-$root/build/eco_1_7/rtl}" 2>/dev/null && pwd) || { echo "FAIL: no RTL at ${RTL_ROOT}"; exit 1; }
copy=$(dirname "$rtl")
[ -f "$copy/design.json" ] || { echo "FAIL: no design.json in $copy"; exit 1; }
mkdir -p "$build" || { echo "FAIL: cannot make $build"; exit 1; }

# List the design files, with the PHY model in place of the PHY's stub
files=$(python3 - "$copy/design.json" "$rtl" <<'PY'
import json
import os
import sys

design, rtl = sys.argv[1:3]
for name in json.load(open(design))["files"]:
    parts = name.split("/")
    relative = parts[len(parts) - 1 - parts[::-1].index("rtl") + 1:]
    if relative[0] == "phy":
        continue
    path = os.path.join(rtl, *relative)
    if not os.path.isfile(path):
        sys.exit("missing " + path)
    print(path)
PY
) || { echo "FAIL: design file list"; exit 1; }
bench="$root/tb/hsr_tb_pkg.sv $root/tb/sensor_rx_phy_model.sv $here/tb_chip_reset.sv"
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
macros=""
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  macros="$macros $kit/sg13g2_sram/verilog/$macro.v"
done
for file in $bench $cells $macros; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

# Build
echo "Building in $build from $rtl"
rm -rf "$build/obj"
start=$(date +%s)
# shellcheck disable=SC2086
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -DFUNCTIONAL --top-module tb_chip_reset --Mdir "$build/obj" -o tb_chip_reset \
  $bench $files $cells $macros >"$build/build.log" 2>&1 \
  || { grep -E "%Error" "$build/build.log" | head -30; echo "FAIL: build"; exit 1; }
echo "Built in $(( $(date +%s) - start )) s"

# Run from the project root, as the sign-off does
echo "Running"
cd "$root" || exit 1
start=$(date +%s%N)
timeout 120 "$build/obj/tb_chip_reset" +period_ns=7.8125 >"$build/run.log" 2>&1
sed 's/^/  /' "$build/run.log"
echo "Ran in $(( ($(date +%s%N) - start) / 1000000 )) ms"
# Skip the simulator's closing report, which follows the bench's last line
if [ "$(grep -v -e '^- ' "$build/run.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$build/run.log"; then
  echo "PASS"
else
  echo "FAIL"
  exit 1
fi
