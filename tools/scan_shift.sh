#!/bin/bash
# Scan shift simulation of a stitched netlist in Poppy
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=""
table=""
models=""
work=build/metrics/scan
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=${2:?--netlist needs a file}; shift 2 ;;
    --table) table=${2:?--table needs a file}; shift 2 ;;
    --models) models=${2:?--models needs a file}; shift 2 ;;
    --work) work=${2:?--work needs a folder}; shift 2 ;;
    *) echo "usage: $0 --netlist FILE --table CHAINS --models CELLS [--work FOLDER]" >&2; exit 2 ;;
  esac
done
if [ -z "$netlist" ] || [ -z "$table" ] || [ -z "$models" ]; then
  echo "FAIL: --netlist, --table and --models are required" >&2
  exit 2
fi

# Check the tools and inputs
for tool in poppy timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
list="$work/files.f"
mkdir -p "$work"
{
  echo "$netlist"
  ls rtl/models/*.v
  echo tests/models/ICGx1_ASAP7_75t_L.v
  echo tests/scan_shift_tb.sv
} > "$list"
missing=0
for file in $(cat "$list") "$table" "$models"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing file $file"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  exit 1
fi
echo "scan shift: $netlist with $(wc -l < "$table") chains from $table"

# Run the simulation
log="$work/scan_shift.log"
status=0
timeout 900 poppy sim -f "$list" -f "$table" -v "$models" --top scan_shift_tb -nospecify \
  --timescale 1ns/1ps --threads 4 > "$log" 2>&1 || status=$?
grep -v "warning:" "$log" || true

# Judge the run
if [ "$status" -eq 124 ]; then
  echo "FAIL: simulation timed out (log $log)"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "FAIL: simulation exited with status $status (log $log)"
  exit 1
fi
if grep -qE "MISMATCH|SCAN SHIFT FAIL|^ERROR|error:" "$log"; then
  echo "FAIL: mismatches or errors in $log"
  exit 1
fi
if [ "$(grep -c 'SCAN SHIFT PASS' "$log")" -ne 1 ]; then
  echo "FAIL: no pass line in $log"
  exit 1
fi
echo "PASS: scan shift through every chain"
