#!/bin/bash
# Make a metal-only change and write its branches, touching no other wire
#
# 1. flow/trial/change.tcl maps the change onto landed spares, moves each pin
#    to its new net with its landing, and writes the branch requests.
# 2. scripts/branch_route.py routes the branches on free tracks, and
#    flow/trial/apply_branches.tcl writes them in and runs the router's rule
#    check. Where the check finds a fault, its area is kept out of and the
#    branches are routed again, up to six tries.
# 3. The D pins whose old nets were cut are joined in a second round, once
#    those nets have been trimmed.
#
# Usage: change_route.sh START.odb LANDINGS TAPS FOLDER
# Environment: OPENROAD_EXE (the layout program), PYTHON, NUM_CORES, TECH_LEF,
# CELL_LEFS. Writes FOLDER/final.odb, FOLDER/final.def and its reports; exits
# 1 if a step fails or the faults remain after the last try.
set -euo pipefail

start=$1
landings=$2
taps=$3
out=$4
mkdir -p "$out"
tries=6

echo "change_route: mapping the change and moving the pins"
ODB_IN=$start ODB_OUT=$out/edited.odb DEF_OUT=$out/edited.def TAPS=$taps LANDINGS=$landings \
  REPORT=$out/change_report.txt REQUESTS=$out/requests.txt WORK=$out \
  "$OPENROAD_EXE" -threads "$NUM_CORES" -exit flow/trial/change.tcl > "$out/change.log" 2>&1 \
  || { tail -5 "$out/change.log"; exit 1; }
grep -q '^CHANGE edited$' "$out/change.log"

odb=$out/edited.odb
def=$out/edited.def
rm -f "$out/blocked.txt"
for kind in pin cutpin; do
  if ! grep -q "^$kind " "$out/requests.txt"; then
    continue
  fi
  done_kind=0
  for try in $(seq 1 $tries); do
    add=()
    if [ "$try" -gt 1 ]; then
      add=(--add-blocked "$out/check_${kind}.rpt")
    fi
    echo "change_route: routing the ${kind}s, try $try"
    "$PYTHON" scripts/branch_route.py "$def" "$out/requests.txt" --kind "$kind" \
      --tech-lef "$TECH_LEF" --cell-lef $CELL_LEFS --blocked "$out/blocked.txt" "${add[@]}" \
      --out "$out/branches_${kind}.txt" > "$out/route_${kind}_${try}.log" 2>&1 \
      || { tail -3 "$out/route_${kind}_${try}.log"; exit 1; }
    tail -1 "$out/route_${kind}_${try}.log"
    status=0
    ODB_IN=$odb ODB_OUT=$out/${kind}.odb DEF_OUT=$out/${kind}.def BRANCHES=$out/branches_${kind}.txt \
      REPORT=$out/apply_${kind}.txt WORK=$out \
      "$OPENROAD_EXE" -threads "$NUM_CORES" -exit flow/trial/apply_branches.tcl > "$out/apply_${kind}.log" 2>&1 \
      || status=$?
    cp "$out/change_check.rpt" "$out/check_${kind}.rpt"
    grep '^CHANGE rule check' "$out/apply_${kind}.log" || true
    if [ "$status" -eq 0 ] && grep -q '^CHANGE result written$' "$out/apply_${kind}.log"; then
      done_kind=1
      break
    fi
    if ! grep -q '^CHANGE result with violations$' "$out/apply_${kind}.log"; then
      tail -5 "$out/apply_${kind}.log"
      exit 1
    fi
  done
  if [ "$done_kind" -ne 1 ]; then
    echo "change_route: FAIL: the ${kind}s keep faults after $tries tries"
    exit 1
  fi
  odb=$out/${kind}.odb
  def=$out/${kind}.def
done
cp "$odb" "$out/final.odb"
cp "$def" "$out/final.def"
echo "change_route: written $out/final.odb"
