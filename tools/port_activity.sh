#!/bin/bash
# Port activity of a bench run of the RTL in Poppy
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

design=""
test_name=""
vcd=""
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=${2:?--design needs a file}; shift 2 ;;
    --test) test_name=${2:?--test needs a name}; shift 2 ;;
    --vcd) vcd=${2:?--vcd needs a file}; shift 2 ;;
    *) echo "usage: $0 --design DESIGN.json --test NAME --vcd OUT" >&2; exit 2 ;;
  esac
done
if [ -z "$design" ] || [ -z "$test_name" ] || [ -z "$vcd" ]; then
  echo "FAIL: every option is required" >&2
  exit 2
fi

# Check the tools and inputs
for tool in poppy python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
work=$(dirname "$vcd")
mkdir -p "$work"
list="$work/$test_name.files.f"
python3 - "$design" > "$list" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(name)
folder = os.path.dirname(design["files"][0])
for name in sorted(os.listdir(os.path.join(folder, "models"))):
    if name.endswith(".v"):
        print(os.path.join(folder, "models", name))
PY
{
  echo tests/models/ICGx1_ASAP7_75t_L.v
  echo tb/nleq_tb.sv
  echo tests/port_dump.sv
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

# Run the bench on the RTL with the ports dumped
log="$work/$test_name.sim.log"
rm -f "$vcd"
echo "port activity: +test=$test_name on $design"
status=0
timeout 1200 poppy sim -f "$list" --top nleq_tb --top port_dump --timescale 1ns/1ps --threads 4 \
  "+test=$test_name" "+port_vcd=$vcd" > "$log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
  echo "FAIL: simulation timed out (log $log)"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "FAIL: simulation exited with status $status (log $log)"
  exit 1
fi
if grep -qE "MISMATCH|BENCH FAIL|WATCHDOG|^ERROR|error:" "$log"; then
  echo "FAIL: the bench reports mismatches or errors (log $log)"
  exit 1
fi
if ! grep -q "PASS" "$log"; then
  echo "FAIL: no pass line in $log"
  exit 1
fi
if [ ! -s "$vcd" ]; then
  echo "FAIL: no dump $vcd"
  exit 1
fi
echo "PASS: port activity of +test=$test_name in $vcd ($(du -h "$vcd" | cut -f1))"
