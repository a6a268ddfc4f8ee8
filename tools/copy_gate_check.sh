#!/bin/bash
# Coefficient copy clocking of a bench run of nleq_lp's RTL in Poppy
# Runs the locked bench with tests/copy_gate_monitor.sv beside it. With
# --expect fail, passes only where the bench passes and the monitor fails,
# which is how a mutant or 1.1's RTL is shown to be caught.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

design=""
test_name=workload
work=""
expect=pass
usage="usage: $0 --design DESIGN.json --work FOLDER [--test NAME] [--expect pass|fail]"
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=${2:?--design needs a file}; shift 2 ;;
    --test) test_name=${2:?--test needs a name}; shift 2 ;;
    --work) work=${2:?--work needs a folder}; shift 2 ;;
    --expect) expect=${2:?--expect needs pass or fail}; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
if [ -z "$design" ] || [ -z "$work" ] || { [ "$expect" != pass ] && [ "$expect" != fail ]; }; then
  echo "$usage" >&2
  exit 2
fi

# Check the tools and inputs
for tool in poppy python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
if [ ! -s "$design" ]; then
  echo "FAIL: missing design $design"
  exit 1
fi
mkdir -p "$work"
list="$work/$test_name.files.f"
python3 - "$design" > "$list" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(name)
folder = os.path.dirname(design["files"][0])
models = os.path.join(folder, "models")
if os.path.isdir(models):
    for name in sorted(os.listdir(models)):
        if name.endswith(".v"):
            print(os.path.join(models, name))
PY
{
  echo tests/models/ICGx1_ASAP7_75t_L.v
  echo tb/nleq_tb.sv
  echo tests/copy_gate_monitor.sv
} >> "$list"
missing=0
for file in $(cat "$list") "tests/cases/$test_name.stim"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing file $file"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  exit 1
fi

# Run the bench with the monitor
log="$work/$test_name.sim.log"
echo "copy gate: +test=$test_name on $design"
status=0
timeout 1200 poppy sim -f "$list" --top nleq_tb --top copy_gate_monitor --timescale 1ns/1ps --threads 4 \
  "+test=$test_name" > "$log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
  echo "FAIL: simulation timed out (log $log)"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "FAIL: simulation exited with status $status (log $log)"
  exit 1
fi
if grep -qE "MISMATCH|BENCH FAIL|WATCHDOG|^ERROR|error:" "$log" || ! grep -q "BENCH PASS" "$log"; then
  echo "FAIL: the bench did not pass (log $log)"
  exit 1
fi
grep '^COPY GATE' "$log" || true
if [ "$(grep -c '^COPY GATE u_combiner' "$log")" -ne 2 ]; then
  echo "FAIL: the monitor reported $(grep -c '^COPY GATE u_combiner' "$log") of 2 copies (log $log)"
  exit 1
fi
if grep -q '^COPY GATE PASS$' "$log"; then
  result=pass
elif grep -q '^COPY GATE FAIL$' "$log"; then
  result=fail
else
  echo "FAIL: no verdict of the monitor in $log"
  exit 1
fi
if [ "$result" != "$expect" ]; then
  echo "FAIL: the monitor's verdict is $result where $expect was expected (log $log)"
  exit 1
fi
if [ "$expect" = pass ]; then
  echo "PASS: each copy clocked only where its value changes, and loaded at every beat with new coefficients"
else
  echo "PASS: the monitor catches $design, as expected"
fi
