#!/bin/bash
# Equivalence of a surviving mutant and its RTL, sequential from reset
# basis-valid: u_basis1.b5_valid of the RTL stuck at 0 or 1 (a review draw of release 1.4)
# copy-changed: u_combiner0.u_coef_copy.changed of nleq_lp's RTL stuck at 0 or 1
# copy-enable: u_combiner0.u_coef_copy's (load & changed) of nleq_lp's RTL stuck at 0 or 1
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

mutant_name=basis-valid
build=build/mutant_equiv
stuck=1
budget=2400
threads=4
cpus=$(( $(nproc) - 4 ))-$(( $(nproc) - 1 ))
design=design.json
rtl=rtl
write_design=""
usage="usage: $0 [--mutant basis-valid|copy-changed|copy-enable] [--build FOLDER] [--stuck 0|1] [--budget SECONDS] [--threads N] [--cpus LIST] [--design DESIGN.json] [--rtl FOLDER] [--write-design OUT.json]"
while [ $# -gt 0 ]; do
  case "$1" in
    --mutant) mutant_name=${2:?--mutant needs a name}; shift 2 ;;
    --build) build=${2:?--build needs a folder}; shift 2 ;;
    --stuck) stuck=${2:?--stuck needs 0 or 1}; shift 2 ;;
    --budget) budget=${2:?--budget needs seconds}; shift 2 ;;
    --threads) threads=${2:?--threads needs a number}; shift 2 ;;
    --cpus) cpus=${2:?--cpus needs a list such as 0-3}; shift 2 ;;
    --design) design=${2:?--design needs a file}; shift 2 ;;
    --rtl) rtl=${2:?--rtl needs a folder}; shift 2 ;;
    --write-design) write_design=${2:?--write-design needs a file}; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
if [[ "$stuck" != [01] ]] || [[ ! "$budget" =~ ^[0-9]+$ ]] || [[ ! "$threads" =~ ^[0-9]+$ ]]; then
  echo "$usage" >&2
  exit 2
fi
case "$mutant_name" in
  basis-valid) what="u_basis1.b5_valid stuck at $stuck" ;;
  copy-changed) what="u_combiner0.u_coef_copy.changed stuck at $stuck" ;;
  copy-enable) what="u_combiner0.u_coef_copy (load & changed) stuck at $stuck" ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
rtl=${rtl%/}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Check the tools and inputs
for tool in gatesyn eqcheck python3 perl taskset timeout realpath; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done
for file in "$design" tools/synth.tcl tools/equiv_job.yaml constraints/nleq_func.sdc "$rtl/nleq.v" "$rtl/nleq_basis.v" \
  "$rtl/nleq_combiner.v" "$rtl/nleq_coef_copy.v"; do
  if [ ! -s "$file" ]; then
    echo "FAIL: missing input $file" >&2
    exit 1
  fi
done

# Work in the real folder, which the equivalence checker needs
mkdir -p "$build"
build=$(realpath "$build")
case_dir=$build/$mutant_name-stuck$stuck
echo "mutant_equiv: $what, working in $case_dir"
echo "mutant_equiv: $threads threads on CPUs $cpus, budget $budget s"

# Copy the RTL
rm -rf "$case_dir"
mkdir -p "$case_dir"
cp -r "$rtl" "$case_dir/rtl"

# Edit a copy of a file, each pattern matching exactly once
edit_copy() {
  local source=$1 target=$2
  shift 2
  perl -e '
    my ($source, $target, @pairs) = @ARGV;
    local $/;
    open(my $in, "<", $source) or die "mutant_equiv: cannot read $source\n";
    my $text = <$in>;
    close $in;
    while (@pairs) {
      my ($pattern, $replacement) = splice(@pairs, 0, 2);
      $replacement =~ s/\\n/\n/g;
      my $count = () = $text =~ /$pattern/gm;
      die "mutant_equiv: $pattern matches $count times in $source\n" if $count != 1;
      $text =~ s/$pattern/$replacement/m;
    }
    open(my $out, ">", $target) or die "mutant_equiv: cannot write $target\n";
    print $out $text;
    close $out;
  ' "$source" "$target" "$@"
}

# Write the mutant modules and use them for one instance alone
# A stuck register becomes a constant wire, so that it reads as 1 or 0 from
# power-up, through reset and in every cycle, as a stuck register does.
top=$case_dir/rtl/nleq.v
case "$mutant_name" in
  basis-valid)
    edit_copy "$rtl/nleq_basis.v" "$case_dir/rtl/nleq_basis_mutant.v" \
      '^// Basis generator lane\n' "// Basis generator lane, b5_valid stuck at $stuck\\n" \
      '^module nleq_basis \(\n' 'module nleq_basis_mutant (\n' \
      '^    reg        b5_valid;\n' "    wire       b5_valid = 1'b$stuck;\\n" \
      '^        b5_valid <= rst_q & b4_valid;\n' ''
    edit_copy "$top" "$top" \
      '^  nleq_basis u_basis1 \($' '  nleq_basis_mutant u_basis1 (' \
      '^  nleq_basis u_basis0 \($' '  nleq_basis u_basis0 ('
    mutant_files=(nleq_basis_mutant.v)
    after=nleq_basis.v
    ;;
  copy-changed|copy-enable)
    if [ "$mutant_name" = copy-changed ]; then
      edit_copy "$rtl/nleq_coef_copy.v" "$case_dir/rtl/nleq_coef_copy_mutant.v" \
        '^module nleq_coef_copy #\($' 'module nleq_coef_copy_mutant #(' \
        '^    assign changed = \|\(rounded \^ copy_q\);$' "    assign changed = 1'b$stuck;"
    else
      edit_copy "$rtl/nleq_coef_copy.v" "$case_dir/rtl/nleq_coef_copy_mutant.v" \
        '^module nleq_coef_copy #\($' 'module nleq_coef_copy_mutant #(' \
        '\.enable\(\(load & changed\) \| ~rst_q\)' ".enable((1'b$stuck) | ~rst_q)"
    fi
    edit_copy "$rtl/nleq_combiner.v" "$case_dir/rtl/nleq_combiner_mutant.v" \
      '^module nleq_combiner #\($' 'module nleq_combiner_mutant #(' \
      '^    nleq_coef_copy #\(\.WINDOW\(WINDOW\)\) u_coef_copy \($' '    nleq_coef_copy_mutant #(.WINDOW(WINDOW)) u_coef_copy ('
    edit_copy "$top" "$top" \
      '^  nleq_combiner #\(\n    \.WINDOW\(WINDOW\)\n  \) u_combiner0 \($' '  nleq_combiner_mutant #(\n    .WINDOW(WINDOW)\n  ) u_combiner0 (' \
      '^  nleq_combiner #\(\n    \.WINDOW\(WINDOW\)\n  \) u_combiner1 \($' '  nleq_combiner #(\n    .WINDOW(WINDOW)\n  ) u_combiner1 ('
    mutant_files=(nleq_coef_copy_mutant.v nleq_combiner_mutant.v)
    after=nleq_combiner.v
    ;;
esac

# Show the change against the RTL
for file in "${mutant_files[@]}"; do
  diff "$rtl/${file%_mutant.v}.v" "$case_dir/rtl/$file" | sed "s/^/mutant_equiv: $file: /" || true
done
diff "$rtl/nleq.v" "$top" | sed 's/^/mutant_equiv: top: /' || true

# List the copy's files in the design's order, the mutant module before the top
mapfile -t rtl_files < <(python3 - "$design" "$case_dir/rtl" "$rtl" "$after" "${mutant_files[@]}" <<'EOF'
import json, sys
design, copy, source, after = sys.argv[1:5]
mutants = sys.argv[5:]
for name in json.load(open(design))["files"]:
    if not name.startswith(source + "/"):
        sys.exit("mutant_equiv: %s lies outside %s/" % (name, source))
    print(copy + name[len(source):])
    if name == source + "/" + after:
        for mutant in mutants:
            print(copy + "/" + mutant)
EOF
)
if [ "${#rtl_files[@]}" -eq 0 ]; then
  echo "FAIL: no RTL files listed from $design" >&2
  exit 1
fi
echo "mutant_equiv: ${#rtl_files[@]} RTL files in the copy"

# Only write the mutant's design file, for a simulation of the copy
if [ -n "$write_design" ]; then
  python3 - "$design" "$write_design" "${rtl_files[@]}" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
design["files"] = [os.path.relpath(name) for name in sys.argv[3:]]
with open(sys.argv[2], "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
EOF
  echo "mutant_equiv: wrote $write_design for the mutant's copy, without synthesis or proof"
  exit 0
fi

# Synthesize the copy
# The script asks for eight threads, so the run is pinned to the given CPUs.
synth=$case_dir/synth
mkdir -p "$synth"
echo "mutant_equiv: synthesis started at $(date +%T)"
start=$(date +%s)
if ! taskset -c "$cpus" gatesyn tools/synth.tcl "$synth" constraints/nleq_func.sdc "${rtl_files[@]}" > "$synth/synth.log" 2>&1; then
  tail -20 "$synth/synth.log"
  echo "FAIL: synthesis of the mutant failed (log $synth/synth.log)"
  exit 1
fi
echo "mutant_equiv: synthesis took $(( $(date +%s) - start )) s"
for file in "$synth/nleq.v" "$synth/stages/hints.lec" "$synth/stages/ladder.txt"; do
  if [ ! -s "$file" ]; then
    echo "FAIL: synthesis wrote no $file"
    exit 1
  fi
done
grep -E "^(cells|registers|area)" "$synth/results.txt" | sed 's/^/mutant_equiv: synthesis: /' || true

# Check that the netlist holds the mutant
case "$mutant_name" in
  basis-valid)
    # Only lane 1 lost its b5_valid register
    lane0=$(grep -c -F 'u_basis0.b5_valid$' "$synth/nleq.v" || true)
    lane1=$(grep -c -F 'u_basis1.b5_valid$' "$synth/nleq.v" || true)
    echo "mutant_equiv: b5_valid registers in the netlist: lane 0 $lane0, lane 1 $lane1"
    if [ "$lane0" -eq 0 ] || [ "$lane1" -ne 0 ]; then
      echo "FAIL: the netlist does not hold the mutant of u_basis1 alone"
      exit 1
    fi
    ;;
  copy-changed|copy-enable)
    # Both copies keep their registers, and the netlist differs from the
    # unmutated RTL's in its cell count, since synthesis flattens the modules
    for lane in 0 1; do
      count=$(grep -c -F "u_combiner$lane.u_coef_copy.copy_q" "$synth/nleq.v" || true)
      echo "mutant_equiv: copy registers of combiner $lane in the netlist: $count"
      if [ "$count" -ne 144 ]; then
        echo "FAIL: combiner $lane's copy holds $count registers, not 144"
        exit 1
      fi
    done
    plain=$case_dir/synth_rtl
    mkdir -p "$plain"
    mapfile -t plain_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
    if ! taskset -c "$cpus" gatesyn tools/synth.tcl "$plain" constraints/nleq_func.sdc "${plain_files[@]}" > "$plain/synth.log" 2>&1; then
      tail -20 "$plain/synth.log"
      echo "FAIL: synthesis of the unmutated RTL failed (log $plain/synth.log)"
      exit 1
    fi
    mutant_cells=$(awk '$1 == "cells" {print $2}' "$synth/results.txt")
    plain_cells=$(awk '$1 == "cells" {print $2}' "$plain/results.txt")
    echo "mutant_equiv: cells of the mutant $mutant_cells, of the unmutated RTL $plain_cells"
    if [[ ! "$mutant_cells" =~ ^[0-9]+$ ]] || [[ ! "$plain_cells" =~ ^[0-9]+$ ]]; then
      echo "FAIL: no cell count in $synth/results.txt or $plain/results.txt"
      exit 1
    fi
    if [ "$mutant_cells" -eq "$plain_cells" ]; then
      echo "FAIL: the mutant's netlist has the unmutated RTL's cell count"
      exit 1
    fi
    ;;
esac

# Work in the real folder, with the inputs one folder below
work=$case_dir/equiv
mkdir -p "$work/in"

# List the slow-corner libraries, LVT and SLVT cells and the SRAM macros
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    found=("$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
    if [ "${#found[@]}" -ne 1 ] || [ ! -f "${found[0]}" ]; then
      echo "FAIL: expected one library asap7sc7p5t_${group}_${vt}_SS, found: ${found[*]}" >&2
      exit 1
    fi
    libs+=("${found[0]}")
  done
done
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

# Write the reference from the unmutated RTL
mapfile -t ref_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
ref_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
echo "mutant_equiv: reference of $ref_top from ${#ref_files[@]} RTL files of $design"
if ! gatesyn ref --top "$ref_top" "${lib_args[@]}" --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" "${ref_files[@]}" > "$work/ref.log" 2>&1; then
  tail -20 "$work/ref.log"
  echo "FAIL: the reference was not written (log $work/ref.log)"
  exit 1
fi
if [ ! -s "$work/in/ref.v" ] || grep -q '^stop' "$work/in/findings.txt"; then
  grep '^stop' "$work/in/findings.txt" || true
  echo "FAIL: no reference written (findings $work/in/findings.txt)"
  exit 1
fi
grep -E '^(x|z|undriven|latch|async|full_case|parallel_case|warning) ' "$work/in/findings.txt" \
  | sed 's/^/mutant_equiv: reference finding: /' || true

# Copy the mutant's netlist and stages under the names that the job reads
cp "$synth/nleq.v" "$work/in/nleq_place.v"
cp -r "$synth/stages" "$work/in/stages"

# Write the project's job with this run's threads, budget, libraries and waves
# Each of the two keys must stand once in the job, so that no other setting moves.
for key in threads budget_wall_s; do
  if [ "$(grep -c "^$key: " tools/equiv_job.yaml)" -ne 1 ]; then
    echo "FAIL: tools/equiv_job.yaml does not set $key once"
    exit 1
  fi
done
{
  sed -e "s/^threads: .*/threads: $threads/" -e "s/^budget_wall_s: .*/budget_wall_s: $budget/" tools/equiv_job.yaml
  echo ""
  echo "# Libraries"
  printf "liberty_files: ["
  for index in "${!libs[@]}"; do
    [ "$index" -gt 0 ] && printf ", "
    printf "'%s'" "${libs[$index]}"
  done
  printf "]\n"
  echo ""
  echo "# Waves of a difference"
  echo "trace_vcd: trace.vcd"
} > "$work/job.yaml"
grep -E '^(mode|registers|reset|reset_cycles|constants|threads|budget_wall_s):' "$work/job.yaml" \
  | sed 's/^/mutant_equiv: job: /'

# Run the check
# The budget ends the search. The time-out only catches a hang.
echo "mutant_equiv: eqcheck started at $(date +%T)"
start=$(date +%s)
status=0
(cd "$work" && taskset -c "$cpus" timeout $(( budget + 600 )) eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
echo "mutant_equiv: eqcheck exited with status $status after $(( $(date +%s) - start )) s"
grep -E 'Verdict|diagnosis|Found difference' "$work/eqcheck.out" | sed 's/^\(\[[^]]*\] \)*//' || true
if [ -s "$work/report.json" ]; then
  python3 - "$work/report.json" <<'EOF' || true
import json, sys
report = json.load(open(sys.argv[1]))
print("mutant_equiv: report: verdict %s, %s" % (report.get("verdict"), report.get("why")))
for line in report.get("assumes", []):
    print("mutant_equiv: report: assumed %s" % line)
EOF
fi

# Judge the run
# Only exit 0 is a proof. Exit 1 is a difference, 2 no answer, 3 to 5 a refusal.
case "$status" in
  0) meaning="proved" ;;
  1) meaning="not equivalent" ;;
  2) meaning="no answer" ;;
  3|4|5) meaning="refused" ;;
  124) meaning="hung past the time-out" ;;
  *) meaning="stopped" ;;
esac
if [ "$status" -ne 0 ]; then
  tail -20 "$work/eqcheck.out"
  echo "FAIL: mutant with $what, $meaning (log $work/eqcheck.out)"
  exit 1
fi
if ! grep -q 'Verdict: EQUIVALENT' "$work/eqcheck.out"; then
  tail -20 "$work/eqcheck.out"
  echo "FAIL: no verdict of equivalence in $work/eqcheck.out"
  exit 1
fi
echo "PASS: mutant with $what proved equal to the RTL at the ports"
