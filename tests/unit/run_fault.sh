#!/bin/sh
# Run one unit bench on a copy of the RTL with a fault patch: the bench must fail by its own check
# Usage: run_fault.sh NAME BENCH, with the patch in tests/unit/faults/NAME.patch
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
[ $# -eq 2 ] || { echo "unit: usage: run_fault.sh NAME BENCH"; exit 1; }
name=$1
bench=$2
patch=$root/tests/unit/faults/$name.patch
build=${BUILD_DIR:-$root/build/unit/faults}/$name
[ -f "$patch" ] || { echo "unit: no patch $patch"; exit 1; }

rm -rf "$build"
mkdir -p "$build/source"
cp -R "$root/rtl" "$build/source/rtl"
if ! patch --batch --forward --quiet -p1 -d "$build/source" < "$patch"; then
  echo "unit: $name does not apply to the RTL"
  exit 1
fi

# The line that shows the bench's own failure, as opposed to a crash or a build error
log=$build/run.log
status=0
case $bench in
  tb_async_fifo|tb_framer|tb_lane_check|tb_regs)
    BUILD_DIR=$build/bench "$root/tests/unit/top_io/run.sh" --fault "$patch" "$bench" > "$log" 2>&1 || status=$?
    caught="^$bench caught "
    # The I/O runner judges a fault run itself: it exits 0 once the bench has caught the fault.
    # Turn that into the bench's failure that the other runners report.
    if [ "$status" -eq 0 ]; then status=1; else status=0; fi
    ;;
  top_core)
    RTL_ROOT=$build/source/rtl BUILD_DIR=$build/bench sh "$root/tests/unit/top_core/run.sh" > "$log" 2>&1 || status=$?
    caught='^FAIL: [0-9]+ errors'
    ;;
  motion)
    RTL_ROOT=$build/source/rtl BUILD_DIR=$build/bench sh "$root/tests/unit/motion/run.sh" > "$log" 2>&1 || status=$?
    caught='FAIL: [0-9]+ errors'
    ;;
  slice)
    RTL_DIR=$build/source/rtl/slice BUILD_DIR=$build/bench "$root/tests/unit/slice/run.sh" > "$log" 2>&1 || status=$?
    caught='^slice bench: [0-9]+ passed, [1-9][0-9]* failed'
    ;;
  *)
    echo "unit: unknown bench $bench"
    exit 1
    ;;
esac

if [ "$status" -ne 0 ] && grep -Eq "$caught" "$log"; then
  echo "unit: $bench caught $name ($(grep -Em1 "$caught" "$log"))"
  exit 0
fi
if [ "$status" -eq 0 ]; then
  echo "unit: FAIL, $bench passed with $name, log in $log"
else
  echo "unit: FAIL, $bench ended (exit $status) without its own failure line on $name, log in $log"
fi
exit 1
