#!/bin/bash
# Four-state reset simulation in Poppy
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_dir=rtl
design=design.json
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=${2:?--rtl needs a folder}; shift 2 ;;
    --design) design=${2:?--design needs a file}; shift 2 ;;
    --seed) seed=${2:?--seed needs a number}; shift 2 ;;
    *) echo "usage: $0 [--rtl FOLDER] [--design DESIGN.json] [--seed N]" >&2; exit 2 ;;
  esac
done

# Check the tools
for tool in poppy python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done

# List the sources from the design description, taking rtl/ from another folder if asked
# A description of a patched copy names its files in that copy already.
work=build/bench/four_state
mkdir -p "$work"
list="$work/files.f"
python3 - "$rtl_dir" "$design" > "$list" <<'EOF'
import json, sys
rtl_dir = sys.argv[1].rstrip("/")
design = json.load(open(sys.argv[2]))
for name in design["files"]:
    if name.startswith("rtl/"):
        name = rtl_dir + name[len("rtl"):]
    print(name)
EOF
for model in "$rtl_dir"/models/*.v; do
  echo "$model" >> "$list"
done
echo tests/models/ICGx1_ASAP7_75t_L.v >> "$list"
echo tests/four_state_tb.sv >> "$list"

missing=0
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing source $file" >&2
    missing=1
  fi
done < "$list"
if [ "$missing" -ne 0 ]; then
  exit 1
fi
echo "four-state reset: $(wc -l < "$list") sources from $rtl_dir, seed $seed"

# Run the simulation
log="$work/seed$seed.log"
status=0
timeout 600 poppy sim -f "$list" --top four_state_tb --seed "$seed" > "$log" 2>&1 || status=$?
cat "$log"

# Judge the run
if [ "$status" -ne 0 ]; then
  echo "FAIL: simulation exited with status $status (log $log)"
  exit 1
fi
if [ "$(grep -c 'FOUR-STATE RESET PASS' "$log")" -ne 1 ]; then
  echo "FAIL: no pass line in $log"
  exit 1
fi
if grep -qiE '^(error|fatal)' "$log"; then
  echo "FAIL: errors in $log"
  exit 1
fi
echo "PASS: four-state reset"
