#!/usr/bin/env bash
# Scan shift check of one netlist

set -o pipefail
netlist=$1
folder=$2
cells=$3
shift 3
macros=("$@")
threads=${SCAN_THREADS:-4}
here=$(dirname "$0")
mkdir -p "$folder"
start=$SECONDS

# Trace the chains
python3 "$here/scan_chains.py" trace --netlist "$netlist" --cells "$cells" "${macros[@]}" \
  --models "$folder/models.v" --report "$folder/chains.json" \
  --parameters "$folder/scan_chains.svh" || exit 1

# Build the bench. The C++ is compiled without optimisation, because the
# shift runs for about a second and -Os on 77 MB of it takes minutes.
echo "scan: building the shift bench in $folder"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -j "$threads" --build-jobs "$threads" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_tb -Mdir "$folder/obj" -o scan_tb -I"$folder" \
  "$cells" "$folder/models.v" "${macros[@]}" "$netlist" "$here/scan_tb.sv" \
  > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; exit 1; }
echo "scan: bench built after $((SECONDS - start)) s"

# Shift from a random start state
"$folder/obj/scan_tb" +verilator+rand+reset+2 +verilator+seed+7 2>&1 | tee "$folder/shift.log"
status=$?
echo "scan: $netlist finished after $((SECONDS - start)) s with status $status"
exit $status
