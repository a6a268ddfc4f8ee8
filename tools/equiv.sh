#!/bin/bash
# Equivalence of the placed netlist and the RTL
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

odb=
netlist=
stages=
design=design.json
out=build/equiv
register_map=
rename=
while [ $# -gt 0 ]; do
  case "$1" in
    --odb) odb=${2:?--odb needs a file}; shift 2 ;;
    --netlist) netlist=${2:?--netlist needs a file}; shift 2 ;;
    --stages) stages=${2:?--stages needs a folder}; shift 2 ;;
    --design) design=${2:?--design needs a file}; shift 2 ;;
    --out) out=${2:?--out needs a folder}; shift 2 ;;
    --register-map) register_map=${2:?--register-map needs a file}; shift 2 ;;
    --rename) rename=${2:?--rename needs OLD=NEW}; shift 2 ;;
    *) echo "usage: $0 {--odb PLACED.odb | --netlist SYNTH.v} --stages SYNTH_STAGES [--design DESIGN.json] [--out FOLDER] [--register-map FILE] [--rename OLD=NEW]" >&2; exit 2 ;;
  esac
done
if [ -z "$odb$netlist" ] || [ -n "$odb" -a -n "$netlist" ] || [ -z "$stages" ]; then
  echo "usage: $0 {--odb PLACED.odb | --netlist SYNTH.v} --stages SYNTH_STAGES [--design DESIGN.json] [--out FOLDER]" >&2
  exit 2
fi
if [ -n "$netlist" ] && [ -n "$register_map" ]; then
  echo "FAIL: --register-map applies to a placed database only" >&2
  exit 1
fi
if [ -n "$rename" ] && { [ -z "$netlist" ] || [[ "$rename" != ?*=* ]]; }; then
  echo "FAIL: --rename takes OLD=NEW and applies to a synthesized netlist only" >&2
  exit 1
fi

# Check the tools and inputs
for tool in gatesyn laypnr eqcheck python3 perl timeout realpath; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done
for file in ${odb:+"$odb"} ${netlist:+"$netlist"} "$stages/hints.lec" "$stages/ladder.txt" tools/equiv_job.yaml tools/equiv_netlist.tcl "$design" \
    ${register_map:+"$register_map"}; do
  if [ ! -s "$file" ]; then
    echo "FAIL: missing input $file" >&2
    exit 1
  fi
done

# Work in the real folder
# eqcheck refuses a path through a symbolic link, and build/ is often one. Its
# inputs must lie one folder below the folder that it runs in.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out" "$work/job.yaml"
mkdir -p "$work/in"
echo "equiv: working in $work"

# List the slow-corner libraries, LVT and SLVT cells and the SRAM macros
# A speed grade swaps LVT cells to their SLVT twins, so both sets are read.
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    pattern=${group}_${vt}_SS
    found=("$lib_dir"/asap7sc7p5t_${pattern}_nldm_*.lib*)
    if [ "${#found[@]}" -ne 1 ] || [ ! -f "${found[0]}" ]; then
      echo "FAIL: expected one library asap7sc7p5t_${pattern}, found: ${found[*]}" >&2
      exit 1
    fi
    libs+=("${found[0]}")
  done
done
echo "equiv: ${#libs[@]} slow-corner libraries, LVT and SLVT"
for macro in fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64; do
  if [ ! -f "$lib_dir/$macro.lib" ]; then
    echo "FAIL: missing library $lib_dir/$macro.lib" >&2
    exit 1
  fi
  libs+=("$lib_dir/$macro.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# Write the reference from the RTL, without the scan outputs of a placed netlist
# A synthesized netlist ties them low as the RTL does, so it keeps them.
remove_ports=()
if [ -n "$odb" ]; then
  remove_ports=(--remove-port scan_out)
fi
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
echo "equiv: reference of $top from ${#rtl_files[@]} RTL files"
if ! gatesyn ref --top "$top" "${lib_args[@]}" "${remove_ports[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl_files[@]}" > "$work/ref.log" 2>&1; then
  cat "$work/ref.log"
  echo "FAIL: the reference was not written (log $work/ref.log)"
  exit 1
fi
if [ ! -s "$work/in/ref.v" ] || grep -q '^stop' "$work/in/findings.txt"; then
  grep '^stop' "$work/in/findings.txt" || true
  echo "FAIL: no reference written (findings $work/in/findings.txt)"
  exit 1
fi

# Report the findings that bear on the claim
# An x of the reference must be matched by the netlist whatever its value
# (golden_x: free), so x findings make the check stricter, never looser.
grep -E '^(x|z|undriven|latch|async|full_case|parallel_case|warning) ' "$work/in/findings.txt" \
  | sed 's/^/equiv: reference finding: /' || true

# Write the placed netlist, without the scan outputs and the taps
if [ -n "$netlist" ]; then
  echo "equiv: synthesized netlist $netlist"
  cp "$netlist" "$work/in/${top}_place.v"
else
  echo "equiv: netlist of $odb"
  if ! ODB=$(realpath "$odb") NETLIST="$work/in/${top}_place.v" REGISTER_MAP=${register_map:+$(realpath "$register_map")} \
      laypnr -exit tools/equiv_netlist.tcl > "$work/netlist.log" 2>&1; then
    cat "$work/netlist.log"
    echo "FAIL: the placed netlist was not written (log $work/netlist.log)"
    exit 1
  fi
  grep '^equiv:' "$work/netlist.log"
fi
if [ ! -s "$work/in/${top}_place.v" ]; then
  echo "FAIL: empty netlist $work/in/${top}_place.v"
  exit 1
fi

# Copy the synthesis stages, which guide the search
cp -r "$stages" "$work/in/stages"

# Give the netlist's names the reference's scopes where the RTL renamed one
# Each OLD in an instance or net name, such as a generate scope that the
# reference lacks, becomes NEW in the netlist and in the stages alike.
if [ -n "$rename" ]; then
  old=${rename%%=*}
  new=${rename#*=}
  count=$(grep -o -F -- "$old" "$work/in/${top}_place.v" | wc -l)
  if [ "$count" -eq 0 ]; then
    echo "FAIL: no name in $netlist holds $old"
    exit 1
  fi
  for file in "$work/in/${top}_place.v" "$work/in/stages"/*; do
    OLD=$old NEW=$new perl -pi -e 's/\Q$ENV{OLD}\E/$ENV{NEW}/g' "$file"
  done
  echo "equiv: $count names with $old given $new"
fi

# Write the job with the libraries
{
  cat tools/equiv_job.yaml
  echo ""
  echo "# Libraries"
  printf "liberty_files: ["
  for index in "${!libs[@]}"; do
    [ "$index" -gt 0 ] && printf ", "
    printf "'%s'" "${libs[$index]}"
  done
  printf "]\n"
} > "$work/job.yaml"

# Run the check
# The job's budget_wall_s ends the search first. The time-out only catches a hang.
echo "equiv: running eqcheck"
start=$(date +%s)
status=0
(cd "$work" && timeout 1200 eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
echo "equiv: eqcheck exited with status $status after $(( $(date +%s) - start )) s"
grep -E 'Verdict|diagnosis|Found difference' "$work/eqcheck.out" | sed 's/^.*\] //' || true

# Judge the run
# Only exit 0 is a proof. Exit 1 is a difference, 2 no answer, 3 to 5 a refusal.
if [ "$status" -ne 0 ]; then
  tail -20 "$work/eqcheck.out"
  echo "FAIL: the netlist is not proven equal to the RTL (log $work/eqcheck.out)"
  exit 1
fi
if ! grep -q 'Verdict: EQUIVALENT' "$work/eqcheck.out"; then
  tail -20 "$work/eqcheck.out"
  echo "FAIL: no verdict of equivalence in $work/eqcheck.out"
  exit 1
fi
echo "PASS: netlist equal to the RTL"
