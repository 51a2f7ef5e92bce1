#!/bin/sh
# Build and run the top I/O unit benches; name benches as arguments to run a subset
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/top_io}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# With --fault PATCH every named bench runs on a patched copy of the RTL and must fail
fault=""
if [ "${1:-}" = "--fault" ]; then
  [ $# -ge 2 ] || { echo "FAIL: --fault needs a patch"; exit 1; }
  fault=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
  shift 2
fi
benches=${*:-"tb_async_fifo tb_framer tb_lane_check tb_lane_checks tb_regs"}
failed=0

# Patch a copy of the RTL for a fault run
source_root=$root
if [ -n "$fault" ]; then
  [ -f "$fault" ] || { echo "FAIL: no patch $fault"; exit 1; }
  build=$build/fault_$(basename "$fault" .patch)
  source_root=$build/source
  rm -rf "$source_root"
  mkdir -p "$source_root"
  cp -R "$root/rtl" "$source_root/rtl"
  echo "Applying $fault to a copy of the RTL in $source_root"
  if ! patch --batch --forward -p1 -d "$source_root" < "$fault"; then
    echo "FAIL: $fault does not apply to the RTL"
    exit 1
  fi
fi

for bench in $benches; do
  case $bench in
    tb_async_fifo)  sources="rtl/hsr_async_fifo.v rtl/lib/hsr_sync.v" ;;
    tb_framer)      sources="rtl/hsr_capture.v rtl/hsr_async_fifo.v rtl/hsr_framer.v rtl/lib/hsr_sync.v" ;;
    tb_lane_check)  sources="rtl/hsr_lane_check.v" ;;
    tb_lane_checks) sources="rtl/hsr_lane_checks.v rtl/hsr_lane_check.v rtl/lib/hsr_clock_gate.v" ;;
    tb_regs)        sources="rtl/hsr_regs.v rtl/lib/hsr_sync.v rtl/lib/hsr_reset_sync.v" ;;
    *) echo "FAIL: unknown bench $bench"; exit 1 ;;
  esac

  echo "Building $bench in $build/$bench"
  mkdir -p "$build/$bench"
  files=""
  for source in $sources; do
    files="$files $source_root/$source"
  done
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 4 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-SPECIFYIGN \
      --timescale 1ns/1ps -DFUNCTIONAL --top-module "$bench" --Mdir "$build/$bench" -o "$bench" \
      "$root/tests/unit/top_io/$bench.sv" $files \
      "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" >"$build/$bench/build.log" 2>&1; then
    tail -30 "$build/$bench/build.log"
    echo "FAIL: $bench did not build"
    failed=1
    continue
  fi

  echo "Running $bench"
  "$build/$bench/$bench" | tee "$build/$bench/run.log"
  if [ -n "$fault" ]; then
    # A fault run needs the bench's own failure, not a crash
    if grep -q '^PASS$' "$build/$bench/run.log" || ! grep -q '^FAIL: ' "$build/$bench/run.log"; then
      echo "FAIL: $bench did not catch $(basename "$fault")"
      failed=1
    else
      echo "$bench caught $(basename "$fault")"
    fi
  elif ! grep -q '^PASS$' "$build/$bench/run.log"; then
    echo "FAIL: $bench"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "Top I/O unit benches: FAIL"
  exit 1
fi
if [ -n "$fault" ]; then
  echo "Top I/O unit benches: every bench caught $(basename "$fault")"
else
  echo "Top I/O unit benches: PASS"
fi
