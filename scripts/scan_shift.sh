#!/bin/bash
# Scan shift simulation of a stitched netlist

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: scripts/scan_shift.sh NETLIST OUTPUT_FOLDER [THREADS] [SPARE_PATTERN] [USED_SPARES]"
  exit 1
fi
netlist=$1
output=$2
threads=${3:-6}
spares=${4:-}
used=${5:-}

if [ ! -s "$netlist" ]; then
  echo "scan_shift: no netlist $netlist"
  exit 1
fi
mkdir -p "$output"
rm -f "$output/chains.plusargs" "$output/shift.log"
macro_models=(sim/macros/*.v)
provided=()
for model in "${macro_models[@]}"; do
  provided+=(--provided "$(basename "$model" .v)")
done

# Build the cell models from the kit's Liberty files
echo "scan_shift: cell models for $netlist"
python3 scripts/cell_models.py "$output/cells.v" "$netlist" "${provided[@]}"

# Trace the chains in the netlist
# A trace error fails the run at the end, after the shift has measured what the chains do.
echo "scan_shift: tracing the chains"
traced=0
spare_option=()
if [ -n "$spares" ]; then
  spare_option=(--spares "$spares")
fi
if [ -n "$used" ]; then
  spare_option+=(--used "$used")
fi
python3 scripts/scan_chains.py "$netlist" --models "$output/cells.v" "${macro_models[@]}" \
  --plusargs "$output/chains.plusargs" "${spare_option[@]}" | tee "$output/chains.txt" || traced=1
if [ ! -s "$output/chains.plusargs" ]; then
  echo "scan_shift: the trace wrote no chain table"
  exit 1
fi

# Compile the netlist with the shift bench
echo "scan_shift: compiling with $threads threads"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique \
  --x-assign unique --top-module tb_scan_shift -j "$threads" -Mdir "$output/obj" -o tb_scan_shift \
  "$output/cells.v" "${macro_models[@]}" "$netlist" tests/cases/scan/tb_scan_shift.sv > "$output/build.log" 2>&1 \
  || { tail -30 "$output/build.log"; echo "scan_shift: compile failed"; exit 1; }

# Shift from a random start state
echo "scan_shift: shifting"
read -r -a plusargs < "$output/chains.plusargs"
"$output/obj/tb_scan_shift" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" 2>&1 | tee "$output/shift.log" \
  || true
if [ "$(grep -v '^- ' "$output/shift.log" | tail -1)" != "SCAN SHIFT PASS" ]; then
  echo "scan_shift: FAIL, the chains do not shift as traced"
  exit 1
fi
if [ $traced -ne 0 ]; then
  echo "scan_shift: FAIL, the trace found faults"
  exit 1
fi
echo "scan_shift: PASS"
