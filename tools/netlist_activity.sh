#!/bin/bash
# Switching activity of a netlist from a bench run in Poppy
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=""
test_name=""
window=""
models=""
period_ns=""
saif=""
bench_root=""
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=${2:?--netlist needs a file}; shift 2 ;;
    --test) test_name=${2:?--test needs a name}; shift 2 ;;
    --window) window=${2:?--window needs a file}; shift 2 ;;
    --models) models=${2:?--models needs a file}; shift 2 ;;
    --period-ns) period_ns=${2:?--period-ns needs a number}; shift 2 ;;
    --saif) saif=${2:?--saif needs a file}; shift 2 ;;
    --bench-root) bench_root=${2:?--bench-root needs a folder}; shift 2 ;;
    *) echo "usage: $0 --netlist FILE --test NAME --window FILE --models CELLS --period-ns P --saif OUT [--bench-root DIR]" >&2
       exit 2 ;;
  esac
done
if [ -z "$netlist" ] || [ -z "$test_name" ] || [ -z "$window" ] || [ -z "$models" ] \
   || [ -z "$period_ns" ] || [ -z "$saif" ]; then
  echo "FAIL: every option is required" >&2
  exit 2
fi

# Check the tools and inputs
for tool in poppy timeout awk; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
# Take the testbench and its cases from a patched copy if asked
bench=tb/nleq_tb.sv
cases=tests/cases
plusargs=()
if [ -n "$bench_root" ]; then
  bench=$bench_root/tb/nleq_tb.sv
  cases=$bench_root/tests/cases
  plusargs=("+cases=$cases")
fi
work=$(dirname "$saif")
mkdir -p "$work"
list="$work/$test_name.files.f"
{
  echo "$netlist"
  ls rtl/models/*.v
  echo tests/models/ICGx1_ASAP7_75t_L.v
  echo "$bench"
  echo tests/activity_window.sv
} > "$list"
missing=0
for file in $(cat "$list") "$window" "$models" "$cases/$test_name.stim"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing file $file"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  exit 1
fi
start_ns=$(awk '$1 == "start_ns" { print $2 }' "$window")
end_ns=$(awk '$1 == "end_ns" { print $2 }' "$window")
if [ -z "$start_ns" ] || [ -z "$end_ns" ]; then
  echo "FAIL: $window has no start_ns or end_ns line"
  exit 1
fi

# Run the bench on the netlist, recording activity inside the window (ticks are ps)
start_ps=$(awk -v value="$start_ns" 'BEGIN { printf "%d", value * 1000 + 0.5 }')
duration_ps=$(awk -v first="$start_ns" -v last="$end_ns" 'BEGIN { printf "%d", (last - first) * 1000 + 0.5 }')
log="$work/$test_name.sim.log"
rm -f "$saif"
echo "activity: +test=$test_name on $netlist from $start_ns to $end_ns ns"
status=0
timeout 1200 poppy sim -f "$list" -v "$models" --top nleq_tb --top activity_window -nospecify \
  --timescale 1ns/1ps --threads 4 "+test=$test_name" "${plusargs[@]}" "+period_ns=$period_ns" "+window_end_ns=$end_ns" \
  --activity "$saif" --activity-scope nleq_tb.dut --activity-from "$start_ps" > "$log" 2>&1 || status=$?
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
if grep -qE "MISMATCH|BENCH FAIL|WATCHDOG|^ERROR|error:" "$log"; then
  echo "FAIL: the bench reports mismatches or errors on the netlist (log $log)"
  exit 1
fi
if [ "$(grep -c 'ACTIVITY WINDOW END' "$log")" -ne 1 ]; then
  echo "FAIL: the run did not reach the window's end (log $log)"
  exit 1
fi
if [ ! -s "$saif" ]; then
  echo "FAIL: no activity file $saif"
  exit 1
fi
recorded=$(grep -m1 -oE '\(DURATION [0-9]+\)' "$saif" | grep -oE '[0-9]+' || true)
if [ "$recorded" != "$duration_ps" ]; then
  echo "FAIL: $saif covers ${recorded:-no} ps, the window $duration_ps ps"
  exit 1
fi
echo "PASS: activity of +test=$test_name over $duration_ps ps in $saif"
