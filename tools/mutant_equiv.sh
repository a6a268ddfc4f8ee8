#!/bin/bash
# Equivalence of a basis valid mutant and the RTL
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/mutant_equiv
stuck=1
budget=2400
threads=4
cpus=$(( $(nproc) - 4 ))-$(( $(nproc) - 1 ))
design=design.json
usage="usage: $0 [--build FOLDER] [--stuck 0|1] [--budget SECONDS] [--threads N] [--cpus LIST] [--design DESIGN.json]"
while [ $# -gt 0 ]; do
  case "$1" in
    --build) build=${2:?--build needs a folder}; shift 2 ;;
    --stuck) stuck=${2:?--stuck needs 0 or 1}; shift 2 ;;
    --budget) budget=${2:?--budget needs seconds}; shift 2 ;;
    --threads) threads=${2:?--threads needs a number}; shift 2 ;;
    --cpus) cpus=${2:?--cpus needs a list such as 0-3}; shift 2 ;;
    --design) design=${2:?--design needs a file}; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
if [[ "$stuck" != [01] ]] || [[ ! "$budget" =~ ^[0-9]+$ ]] || [[ ! "$threads" =~ ^[0-9]+$ ]]; then
  echo "$usage" >&2
  exit 2
fi
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Check the tools and inputs
for tool in gatesyn eqcheck python3 perl taskset timeout realpath; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done
for file in "$design" tools/synth.tcl tools/equiv_job.yaml constraints/nleq_func.sdc rtl/nleq.v rtl/nleq_basis.v; do
  if [ ! -s "$file" ]; then
    echo "FAIL: missing input $file" >&2
    exit 1
  fi
done

# Work in the real folder, which the equivalence checker needs
mkdir -p "$build"
build=$(realpath "$build")
case_dir=$build/stuck$stuck
echo "mutant_equiv: u_basis1.b5_valid stuck at $stuck, working in $case_dir"
echo "mutant_equiv: $threads threads on CPUs $cpus, budget $budget s"

# Copy the RTL
rm -rf "$case_dir"
mkdir -p "$case_dir"
cp -r rtl "$case_dir/rtl"

# Write the mutant module for lane 1
# The register becomes a constant wire, so that it reads as 1 or 0 from power-up,
# through reset and in every cycle, as a stuck register does.
mutant=$case_dir/rtl/nleq_basis_mutant.v
STUCK=$stuck perl -e '
  my ($source, $target) = @ARGV;
  local $/;
  open(my $in, "<", $source) or die "mutant_equiv: cannot read $source\n";
  my $text = <$in>;
  close $in;
  my @edits = (
    [qr{^// Basis generator lane\n}m, "// Basis generator lane, b5_valid stuck at $ENV{STUCK}\n"],
    [qr{^module nleq_basis \(\n}m, "module nleq_basis_mutant (\n"],
    [qr{^    reg        b5_valid;\n}m, "    wire       b5_valid = 1\x27b$ENV{STUCK};\n"],
    [qr{^        b5_valid <= rst_q & b4_valid;\n}m, ""],
  );
  for my $edit (@edits) {
    my ($pattern, $replacement) = @$edit;
    my $count = () = $text =~ /$pattern/g;
    die "mutant_equiv: $pattern matches $count times in $source\n" if $count != 1;
    $text =~ s/$pattern/$replacement/;
  }
  open(my $out, ">", $target) or die "mutant_equiv: cannot write $target\n";
  print $out $text;
  close $out;
' rtl/nleq_basis.v "$mutant"

# Use it for u_basis1 alone
top=$case_dir/rtl/nleq.v
count=$(grep -c '^  nleq_basis u_basis1 ($' "$top" || true)
if [ "$count" -ne 1 ]; then
  echo "FAIL: u_basis1 is instantiated $count times in $top" >&2
  exit 1
fi
sed -i 's/^  nleq_basis u_basis1 ($/  nleq_basis_mutant u_basis1 (/' "$top"
if [ "$(grep -c '^  nleq_basis u_basis0 ($' "$top")" -ne 1 ]; then
  echo "FAIL: u_basis0 no longer uses nleq_basis in $top" >&2
  exit 1
fi

# Show the change against the RTL
diff rtl/nleq_basis.v "$mutant" | sed 's/^/mutant_equiv: basis: /' || true
diff rtl/nleq.v "$top" | sed 's/^/mutant_equiv: top: /' || true

# List the copy's files in the design's order, the mutant module before the top
mapfile -t rtl_files < <(python3 - "$design" "$case_dir/rtl" <<'EOF'
import json, sys
copy = sys.argv[2]
for name in json.load(open(sys.argv[1]))["files"]:
    if not name.startswith("rtl/"):
        sys.exit("mutant_equiv: %s lies outside rtl/" % name)
    print(copy + name[len("rtl"):])
    if name == "rtl/nleq_basis.v":
        print(copy + "/nleq_basis_mutant.v")
EOF
)
echo "mutant_equiv: ${#rtl_files[@]} RTL files in the copy"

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

# Check that only lane 1 lost its b5_valid register
lane0=$(grep -c -F 'u_basis0.b5_valid$' "$synth/nleq.v" || true)
lane1=$(grep -c -F 'u_basis1.b5_valid$' "$synth/nleq.v" || true)
echo "mutant_equiv: b5_valid registers in the netlist: lane 0 $lane0, lane 1 $lane1"
if [ "$lane0" -eq 0 ] || [ "$lane1" -ne 0 ]; then
  echo "FAIL: the netlist does not hold the mutant of u_basis1 alone"
  exit 1
fi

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
  echo "FAIL: mutant with u_basis1.b5_valid stuck at $stuck, $meaning (log $work/eqcheck.out)"
  exit 1
fi
if ! grep -q 'Verdict: EQUIVALENT' "$work/eqcheck.out"; then
  tail -20 "$work/eqcheck.out"
  echo "FAIL: no verdict of equivalence in $work/eqcheck.out"
  exit 1
fi
echo "PASS: mutant with u_basis1.b5_valid stuck at $stuck proved equal to the RTL at the ports"
