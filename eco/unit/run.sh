#!/bin/sh
# Register block counter bench on the patched copy
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
copy=${ECO_COPY:-build/eco}
case $copy in /*) ;; *) copy=$root/$copy ;; esac
build=${BUILD_DIR:-$root/build/eco_unit/bench}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench=tb_regs_counters

# With --fault PATCH the bench runs on a scratch copy of the patched sources with the fault applied, and must fail
fault=""
if [ "${1:-}" = "--fault" ]; then
  [ $# -ge 2 ] || { echo "unit-eco: FAIL, --fault needs a patch"; exit 1; }
  fault=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
fi

[ -f "$copy/rtl/hsr_regs.v" ] || { echo "unit-eco: FAIL, no patched copy in $copy, run make eco-sources"; exit 1; }
source_root=$copy
if [ -n "$fault" ]; then
  [ -f "$fault" ] || { echo "unit-eco: FAIL, no patch $fault"; exit 1; }
  head -n 1 "$fault" | grep -q '^deliberate test bug' || { echo "unit-eco: FAIL, $fault does not start with its marker line"; exit 1; }
  build=$build/$(basename "$fault" .patch)
  source_root=$build/source
  rm -rf "$source_root"
  mkdir -p "$source_root"
  cp -R "$copy/rtl" "$source_root/rtl"
  echo "unit-eco: applying $(basename "$fault") to a copy of $copy/rtl"
  if ! patch --batch --forward --quiet -p1 -d "$source_root" < "$fault"; then
    echo "unit-eco: FAIL, $(basename "$fault") does not apply to the patched RTL"
    exit 1
  fi
fi

# Build
mkdir -p "$build"
echo "unit-eco: building $bench in $build"
if ! verilator --binary --timing -j 4 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-SPECIFYIGN -Wno-UNUSEDSIGNAL \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module $bench --Mdir "$build/obj" -o $bench \
    "$root/eco/unit/$bench.sv" "$source_root/rtl/hsr_regs.v" "$source_root/rtl/lib/hsr_sync.v" \
    "$source_root/rtl/lib/hsr_reset_sync.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "unit-eco: FAIL, $bench did not build"
  exit 1
fi

# Run, and judge by the bench's own last line
echo "unit-eco: running $bench"
"$build/obj/$bench" | tee "$build/run.log"
last=$(grep -E '^(PASS|FAIL: )' "$build/run.log" | tail -n 1)
if [ -n "$fault" ]; then
  case $last in
    "FAIL: "[0-9]*" errors")
      echo "unit-eco: $bench caught $(basename "$fault") ($last)"
      exit 0 ;;
    PASS)
      echo "unit-eco: FAIL, $bench passed with $(basename "$fault")"
      exit 1 ;;
    *)
      echo "unit-eco: FAIL, $bench ended without its own failure line on $(basename "$fault")"
      exit 1 ;;
  esac
fi
if [ "$last" != "PASS" ] || grep -q '^FAIL: ' "$build/run.log"; then
  echo "unit-eco: FAIL"
  exit 1
fi
echo "unit-eco: PASS"
