#!/usr/bin/env bash
# Top-level testbench runner
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${HSR_TB_BUILD:-$root/build/tb}
threads=${HSR_TB_THREADS:-4}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cd "$root"

# Runs, one per line: the plusargs of each
runs=(
  "+test=workload"
  "+test=motion"
  "+test=saturate"
  "+test=stalls"
  "+test=flush"
  "+test=malformed"
  "+test=training"
  "+test=registers"
  "+test=resets +verilator+rand+reset+2 +verilator+seed+5"
)
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    runs+=("+test=$name")
  done
fi

# Collect the sources, with the PHY model in place of its stub
rtl=$(ls rtl/*.v rtl/slice/*.v rtl/motion/*.v rtl/lib/*.v 2>/dev/null)
kit="$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v $pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  kit="$kit $pdk/sg13g2_sram/verilog/$macro.v"
done
bench="tb/hsr_tb_pkg.sv tb/sensor_rx_phy_model.sv tb/hsr_tb.sv"

# Build
mkdir -p "$build"
echo "building the testbench in $build"
start=$(date +%s)
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
     -DFUNCTIONAL --top-module hsr_tb -Mdir "$build/obj" -o hsr_tb \
     $bench $rtl $kit > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -40
  echo "BUILD FAILED, see $build/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run
passed=0
failed=0
total_ms=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+test=//' -e 's/ .*//')
  log="$build/$name.log"
  begin=$(date +%s%N)
  "$build/obj/hsr_tb" $plusargs +period_ns=7.8125 > "$log" 2>&1
  elapsed=$(( ($(date +%s%N) - begin) / 1000000 ))
  total_ms=$(( total_ms + elapsed ))
  last=$(grep -v -E "^(- |FIGURE )" "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "%-10s PASS %6.1f s\n" "$name" "$(echo "$elapsed / 1000" | bc -l)"
  else
    failed=$((failed + 1))
    printf "%-10s FAIL %6.1f s  (%s)\n" "$name" "$(echo "$elapsed / 1000" | bc -l)" "$log"
    grep -m 5 -E "ERROR|BENCH FAIL|%Error" "$log" | sed 's/^/    /'
  fi
done
grep -h "^FIGURE" "$build"/*.log 2>/dev/null
printf "run time %.1f s\n" "$(echo "$total_ms / 1000" | bc -l)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
