#!/bin/sh
# Build and run the chip timing bench; name cases as arguments to run a subset
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/chip}
# RTL_ROOT names another copy of rtl/, such as a release copy
rtl=$(cd "${RTL_ROOT:-$root/rtl}" 2>/dev/null && pwd) || { echo "FAIL: no RTL at ${RTL_ROOT:-$root/rtl}"; exit 1; }
copy=$(dirname "$rtl")
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
here=$root/tests/unit/chip
cases=${*:-"long_blank reenable line_gap drain_edge short_line gap_blank held_valid rewrite_enable
  padded_cadence padded_sweep padded_extreme enable_restart disable_hold"}
mkdir -p "$build" || { echo "FAIL: cannot make $build"; exit 1; }

# Take the model next to the RTL copy, else the project's own
model_root=$copy
[ -f "$model_root/model/hsr_model.py" ] || model_root=$root
generator_root=$copy
[ -f "$generator_root/tests/gen_cases.py" ] || generator_root=$root

# List the design files from the copy's design.json, with the PHY model in
# place of the PHY's stub
[ -f "$copy/design.json" ] || { echo "FAIL: no design.json in $copy"; exit 1; }
files=$(python3 - "$copy/design.json" "$rtl" <<'EOF'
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
EOF
) || { echo "FAIL: design file list"; exit 1; }
bench="$root/tb/hsr_tb_pkg.sv $root/tb/sensor_rx_phy_model.sv $here/tb_chip_timing.sv"
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
macros=""
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  macros="$macros $kit/sg13g2_sram/verilog/$macro.v"
done
for file in $bench $cells $macros; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

# Write the cases and the model's packets
echo "Writing cases from the model in $model_root/model"
python3 -B "$here/chip_cases.py" "$model_root" "$generator_root" "$build/data" $cases \
  || { echo "FAIL: case generation"; exit 1; }

# Report the pixel buffer's fill where the copy has the buffer
buffer_define=""
# shellcheck disable=SC2086
if grep -q "^module hsr_pixel_buffer" $files; then
  buffer_define=-DPIXEL_BUFFER
fi

# Build
echo "Building in $build from $rtl"
rm -rf "$build/obj"
# shellcheck disable=SC2086
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -DFUNCTIONAL $buffer_define --top-module tb_chip_timing --Mdir "$build/obj" -o tb_chip_timing \
  $bench $files $cells $macros >"$build/build.log" 2>&1 \
  || { grep -E "%Error" "$build/build.log" | head -30; echo "FAIL: build"; exit 1; }

# Run every case
failed=0
for name in $cases; do
  log=$build/$name.log
  echo "Running $name"
  if [ ! -f "$build/data/$name.ops" ] || [ ! -f "$build/data/$name.pkt" ]; then
    echo "$name FAIL (no case files)"
    failed=1
    continue
  fi
  start=$(date +%s)
  timeout 600 "$build/obj/tb_chip_timing" "+case=$name" "+data=$build/data" >"$log" 2>&1
  grep -v -e '^- ' "$log" | sed 's/^/  /'
  echo "  $name ran for $(($(date +%s) - start)) s"
  if [ "$(grep -v -e '^- ' "$log" | tail -n 1)" = "PASS" ]; then
    echo "$name PASS"
  else
    echo "$name FAIL"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
  exit 1
fi
