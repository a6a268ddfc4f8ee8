#!/bin/bash
# One bench run of a design description's RTL in Poppy, for the one-line
# fault checks. With --expect pass, passes only where the bench passes. With
# --expect fail, passes only where the bench runs to its end and fails on a
# mismatch at the ports, which is how a fault is shown to be caught; a build
# error, a crash or a time-out fails either way.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

design=""
test_name=""
work=""
expect=""
usage="usage: $0 --design DESIGN.json --test NAME --work FOLDER --expect pass|fail"
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=${2:?--design needs a file}; shift 2 ;;
    --test) test_name=${2:?--test needs a name}; shift 2 ;;
    --work) work=${2:?--work needs a folder}; shift 2 ;;
    --expect) expect=${2:?--expect needs pass or fail}; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
if [ -z "$design" ] || [ -z "$test_name" ] || [ -z "$work" ] || { [ "$expect" != pass ] && [ "$expect" != fail ]; }; then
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
for name in design["bench"]["files"]:
    print(name)
PY
echo tests/models/ICGx1_ASAP7_75t_L.v >> "$list"
missing=0
for file in $(cat "$list") "tests/cases/$test_name.stim" "tests/cases/$test_name.expect"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing file $file"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  exit 1
fi
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# Run the bench
log="$work/$test_name.sim.log"
echo "fault bench: +test=$test_name on $design, expecting $expect"
status=0
timeout 1200 poppy sim -f "$list" --top nleq_tb --timescale 1ns/1ps --threads 4 \
  "+test=$test_name" "+period_ns=$period" > "$log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
  echo "FAIL: simulation timed out (log $log)"
  exit 1
fi
summary=$(grep -c '^SUMMARY ' "$log" || true)
if [ "$summary" -ne 1 ]; then
  echo "FAIL: the bench printed $summary summary lines, one expected (status $status, log $log)"
  exit 1
fi
grep '^SUMMARY ' "$log"
if grep -q '^BENCH PASS$' "$log" && ! grep -qE 'MISMATCH|BENCH FAIL' "$log" && [ "$status" -eq 0 ]; then
  result=pass
elif grep -q '^BENCH FAIL$' "$log" && grep -q '^MISMATCH ' "$log"; then
  result=fail
  grep -m 1 '^MISMATCH ' "$log"
else
  echo "FAIL: no verdict of the bench in $log (status $status)"
  exit 1
fi
if [ "$result" != "$expect" ]; then
  echo "FAIL: the bench's verdict is $result where $expect was expected (log $log)"
  exit 1
fi
echo "PASS: the bench's verdict is $result, as expected"
