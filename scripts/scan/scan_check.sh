#!/usr/bin/env bash
# Scan shift check of one netlist

set -o pipefail
netlist=$(realpath -s "$1")
folder=$2
shift 2
models=()
for model in "$@"; do
  models+=("$(realpath -s "$model")")
done
here=$(realpath "$(dirname "$0")")
mkdir -p "$folder"
rm -f "$folder/trace.log" "$folder/shift.log"
start=$SECONDS

if [ -z "$SCAN_SIM" ]; then
  echo "scan: SCAN_SIM must hold the simulator's command and options"
  exit 2
fi

# Trace the chains
python3 "$here/scan_chains.py" trace --netlist "$netlist" --cells "${models[@]}" \
  --models "$folder/models.v" --report "$folder/chains.json" \
  --parameters "$folder/scan_chains.svh" | tee "$folder/trace.log" || exit 1

# Shift from an unknown start in four states. The simulator runs inside the
# folder, because the testbench includes the chain parameters from there.
echo "scan: shifting $netlist in $folder"
(cd "$folder" && $SCAN_SIM "${models[@]}" models.v "$netlist" "$here/scan_tb.sv") 2>&1 \
  | tee "$folder/shift.log"
status=$?

# Fail a run that ends without a verdict
if [ $status -eq 0 ] && ! grep -q '^shift: PASS' "$folder/shift.log"; then
  echo "scan: no verdict in $folder/shift.log"
  status=1
fi
echo "scan: $netlist finished after $((SECONDS - start)) s with status $status"
exit $status
