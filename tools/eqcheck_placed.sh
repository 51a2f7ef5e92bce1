#!/usr/bin/env bash
# Equivalence of a placed or routed level
set -euo pipefail

level=$1
top=${PLACED_TOP:-$level}
netlist=$(readlink -f "$PLACED_NETLIST")
stages=$(readlink -f "$PLACED_STAGES")
job=$(readlink -f "$(dirname "$0")/eqcheck_placed_$top.yaml")
scripts=$(readlink -f "$(dirname "$0")/../scripts")
start=$(date +%s)

test -f "$PLACED_NETLIST" || { echo "equivalence: $PLACED_NETLIST is missing, lay out the level first"; exit 1; }
test -d "$stages" || { echo "equivalence: $PLACED_STAGES is missing, synthesize the level first"; exit 1; }

# Stage the inputs one folder below the real working folder
work=$(readlink -f "$PLACED_WORK")
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"
index=0
library_options=()
for library in $PLACED_LIBS; do
  cp "$library" "$work/in/library$index.lib"
  library_options+=(--lib "$library")
  index=$((index + 1))
done
cp "$job" "$work/job.yaml"
echo "equivalence: $level, $(basename "$netlist") against RTL, in $work"

# Write the reference without the scan outputs
box_options=()
for box in $PLACED_BLACKBOXES; do
  box_options+=(--blackbox "$box")
done
port_options=()
for port in $PLACED_SCAN_OUTPUTS; do
  port_options+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${library_options[@]}" "${box_options[@]}" "${port_options[@]}" \
  -o "$work/in/reference.v" --findings "$work/in/reference.findings" $PLACED_RTL > "$work/reference.log" 2>&1 \
  || { tail -n 20 "$work/reference.log"; exit 1; }
echo "equivalence: reference written, $(grep -c . "$work/in/reference.findings") findings"

# Take the same outputs off a copy of the netlist
edit_options=()
for port in $PLACED_SCAN_OUTPUTS; do
  edit_options+=(--remove-port "$port")
done
python3 "$scripts/functional_netlist.py" "$netlist" "$work/in/netlist.v" --top "$top" "${edit_options[@]}"

# Prove, and pass only on exit 0
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
grep -E "Verdict|NOT EQUIVALENT|difference" run.log | tail -n 5
if [ "$status" -ne 0 ]; then
  echo "equivalence: $level $(basename "$netlist") FAILED (exit $status) after $elapsed s, see $work/run.log"
  exit 1
fi
echo "equivalence: $level $(basename "$netlist") passed in $elapsed s"
