#!/usr/bin/env bash
# Equivalence of a synthesized level
set -euo pipefail

level=$1
build=$(readlink -f "$2")
libraries=$3
job=$(readlink -f "$(dirname "$0")/eqcheck_$level.yaml")

# Stage the inputs one folder below the real working folder, as the checker refuses links and inputs beside its job
work=$build/eqcheck
rm -rf "$work"
mkdir -p "$work/in"
cp "$build/synth/reference.v" "$build/synth/reference.v.boxes" "$work/in/"
cp "$build/synth.v" "$work/in/netlist.v"
cp -r "$build/synth/stages" "$work/in/stages"
index=0
for library in $libraries; do
  cp "$library" "$work/in/library$index.lib"
  index=$((index + 1))
done
cp "$job" "$work/job.yaml"
echo "equivalence: $level, netlist against RTL, in $work"

# Prove, and pass only on exit 0
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|NOT EQUIVALENT|difference" run.log | tail -n 5
if [ "$status" -ne 0 ]; then
  echo "equivalence: $level FAILED (exit $status), see $work/run.log"
  exit 1
fi
echo "equivalence: $level passed"
