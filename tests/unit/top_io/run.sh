#!/bin/sh
# Build and run the top I/O unit benches; name benches as arguments to run a subset
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/top_io}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
benches=${*:-"tb_async_fifo tb_framer tb_lane_check tb_regs"}
failed=0

for bench in $benches; do
  case $bench in
    tb_async_fifo) sources="rtl/hsr_async_fifo.v rtl/lib/hsr_sync.v" ;;
    tb_framer)     sources="rtl/hsr_capture.v rtl/hsr_async_fifo.v rtl/hsr_framer.v rtl/lib/hsr_sync.v" ;;
    tb_lane_check) sources="rtl/hsr_lane_check.v" ;;
    tb_regs)       sources="rtl/hsr_regs.v rtl/lib/hsr_sync.v rtl/lib/hsr_reset_sync.v" ;;
    *) echo "FAIL: unknown bench $bench"; exit 1 ;;
  esac

  echo "Building $bench in $build/$bench"
  mkdir -p "$build/$bench"
  files=""
  for source in $sources; do
    files="$files $root/$source"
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
  if ! grep -q '^PASS$' "$build/$bench/run.log"; then
    echo "FAIL: $bench"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "Top I/O unit benches: FAIL"
  exit 1
fi
echo "Top I/O unit benches: PASS"
