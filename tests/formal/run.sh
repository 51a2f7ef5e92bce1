#!/usr/bin/env bash
# Equivalence proofs of mutants 31 and 4
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root" || exit 1

build=${1:-${HSR_FORMAL_BUILD:-build/formal}}
limit=${HSR_FORMAL_LIMIT:-600}

# Keep every tool to one thread, and at most four checks at once
export YOSYS_MAX_THREADS=1
export OMP_NUM_THREADS=1

# Check the tools
for tool in sby yosys yosys-abc yices-smt2 python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "formal: $tool not found"
    echo "formal: FAIL"
    exit 1
  fi
done

rm -rf "$build"
mkdir -p "$build/src" || exit 1
echo "formal: build folder $build"

# Copy the design and the proof sources
cp rtl/hsr_lane_check.v rtl/hsr_lane_checks.v rtl/hsr_framer.v "$build/src/" || exit 1
cp "$here"/formal_first.v "$here"/hsr_clock_gate_model.v "$here"/lane_checks_miter.sv \
   "$here"/framer_miter.sv "$build/src/" || exit 1

# Set the wall-clock limit of each check
for config in proof31.sby proof4.sby; do
  sed "s/^timeout 600\$/timeout $limit/" "$here/$config" > "$build/$config"
  if ! grep -qx "timeout $limit" "$build/$config"; then
    echo "formal: no timeout line in $config"
    echo "formal: FAIL"
    exit 1
  fi
done

# Write the mutants
mutate() {
  local source=$1 target=$2 module=$3
  shift 3
  python3 "$here/mutate.py" "rtl/$source" "$build/src/$target" --module "$module" \
    --rename "${module}_mutant" "$@" || { echo "formal: FAIL"; exit 1; }
}

mutate hsr_lane_checks.v hsr_lane_checks_mutant.v hsr_lane_checks \
  --find "tail_count <= tail_count - 4'd1;" \
  --replace "tail_count <= (tail_count - 4'd1) & 4'b1101;"
mutate hsr_framer.v hsr_framer_stuck0.v hsr_framer --count 4 \
  --find "line == 2'd1" --replace "{1'b0, line[0]} == 2'd1"
mutate hsr_framer.v hsr_framer_stuck0_line130.v hsr_framer \
  --find "line == 2'd1 && count != 10'd512" --replace "{1'b0, line[0]} == 2'd1 && count != 10'd512"
mutate hsr_framer.v hsr_framer_stuck1.v hsr_framer --count 4 \
  --find "line == 2'd1" --replace "{1'b1, line[0]} == 2'd1"

# Run one sby task and judge its status
# A proof must end in PASS. A bad input must end in FAIL on an output comparison.
check() {
  local name=$1 config=$2 task=$3 expect=$4
  local work=$build/$name
  local log=$build/$name.log
  local start=$SECONDS
  echo "formal: $name started ($config $task, expecting $expect)"
  (cd "$build" && timeout $((limit + 60)) sby -f -j 1 -d "$name" "$config" "$task") > "$log" 2>&1
  local status
  status=$(awk '{print $1}' "$work/status" 2>/dev/null)
  local seconds=$((SECONDS - start))
  local verdict=FAIL
  if [ "$expect" = PASS ] && [ "$status" = PASS ]; then
    verdict=ok
  elif [ "$expect" = FAIL ] && [ "$status" = FAIL ] &&
       grep -q 'failed assertion [a-z_]*miter\.[a-z_]*_equal' "$work/logfile.txt"; then
    verdict=ok
  fi
  local failed
  failed=$(grep -o 'failed assertion [^ ]*' "$work/logfile.txt" 2>/dev/null | awk '{print $3}' | sort -u | paste -sd ' ')
  echo "formal: $name ${status:-no status} in $seconds s${failed:+, failed $failed}: $verdict"
  echo "$name ${status:-none} $seconds $verdict" > "$build/$name.result"
}

check proof4 proof4.sby all PASS &
check proof4_line130 proof4.sby line130 PASS &
check proof4_bad proof4.sby bad FAIL &
check proof31 proof31.sby proof PASS
check proof31_bad proof31.sby bad FAIL
wait

# Summary
failed=0
for name in proof31 proof31_bad proof4 proof4_line130 proof4_bad; do
  if ! grep -q ' ok$' "$build/$name.result" 2>/dev/null; then
    echo "formal: $name did not give its expected result, see $build/$name.log"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "formal: FAIL"
  exit 1
fi
echo "formal: PASS (mutants 31 and 4 proved equivalent, both bad inputs refuted)"
