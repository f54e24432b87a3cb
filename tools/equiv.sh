#!/usr/bin/env bash
# Equivalence of a laid-out level with the RTL
set -uo pipefail

level=${1:-}
database=${2:-}
shift 2 || true
sources=("$@")
cd "$(dirname "$0")/.."

fail() {
  echo "equiv $level: FAIL, $*"
  exit 1
}

[ -n "$database" ] && [ ${#sources[@]} -gt 0 ] || { echo "usage: tools/equiv.sh LEVEL DATABASE SOURCES..."; exit 1; }

# Settings by level
# The top sees the partition as a black box, so the partition is proved at its own level.
case $level in
  rosario_quad)
    boxes=()
    clocks="'clk'"
    control_rule=on
    ;;
  rosario_bie)
    boxes=(--blackbox rosario_quad)
    clocks="'clk', 'apb_clk', 'tap_tck'"
    control_rule=off
    ;;
  *)
    fail "unknown level, expected rosario_quad or rosario_bie"
    ;;
esac

# Check the tools and inputs
for tool in laypnr gatesyn eqcheck python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -s "$database" ] || fail "no database $database"
database=$(realpath "$database")
folder=$(dirname "$database")
for file in "${sources[@]}"; do
  [ -s "$file" ] || fail "source $file is missing"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
libraries=()
for lib in sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C; do
  file=$FLOW_HOME/platforms/ihp-sg13g2/lib/$lib.lib
  [ -s "$file" ] || fail "library $file is missing"
  libraries+=("$(realpath "$file")")
done

# Work in the real folder, with the inputs one below
# The checker refuses a path through a symbolic link, and build/ is one.
work=$folder/equiv
mkdir -p "$work" || fail "can't make the work folder $work"
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/in"
echo "equiv $level: work folder $work"

# Write the netlist, and a copy without the scan outputs
# The RTL ties scan_out low and the flow drives it from the chains, so the ports go from the copy and the reference.
echo "equiv $level: writing the netlist of $database"
cat > "$work/netlist.tcl" <<'EOF'
read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_IN)/place.v
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "netlist: removed $removed scan output bits"
write_verilog $::env(EQUIV_IN)/net.v
EOF
EQUIV_DB=$database EQUIV_IN=$work/in laypnr -exit -no_init -no_splash -threads 4 "$work/netlist.tcl" \
  > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; fail "the netlist could not be written"; }
[ -s "$work/in/net.v" ] || fail "no netlist was written, see $work/netlist.log"
grep '^netlist:' "$work/netlist.log" | sed "s/^netlist:/equiv $level:/"
cells=$(grep -E '^ *sg13g2_' "$work/in/net.v" | grep -c -v -E '^ *sg13g2_(fill|decap)')
macros=$(grep -c -E '^ *(RM_IHPSG13_[A-Za-z0-9_]+|rosario_quad) ' "$work/in/net.v")
echo "equiv $level: $cells cells without fill, and $macros macros in the netlist"

# Write the reference from the RTL
echo "equiv $level: writing the reference from ${#sources[@]} sources"
lib_options=()
for lib in "${libraries[@]}"; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top "$level" "${boxes[@]}" "${lib_options[@]}" --remove-port scan_out --threads 4 \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; fail "the reference could not be written"; }
[ -s "$work/in/ref.v" ] && [ -f "$work/in/ref.v.boxes" ] || fail "no reference was written, see $work/ref.log"

# Let an x of the RTL take any value
# A case with no default or an array read past its end gives x in the reference, and synthesis may put any value there.
golden_x=free
unknowns=$(grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" || true)
if [ -n "$unknowns" ]; then
  golden_x=dont_care
  echo "equiv $level: the RTL leaves values open, so x is a don't-care:"
  echo "$unknowns" | sed 's/^/  /'
  grep -E 'Warning' "$work/ref.log" | sed 's/^/  /'
fi

# Take the synthesis stages as hints where synthesis wrote them
hints=""
stages=$folder/synth/stages
if [ -s "$stages/hints.lec" ]; then
  hints="hints: ['$(realpath "$stages")']"
  echo "equiv $level: hints from $stages"
else
  echo "equiv $level: no synthesis stages in $stages, proving without hints"
fi

# Write the job
budget=${EQUIV_BUDGET_S:-600}
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${library_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: $control_rule
constants: {scan_en: 0}
$hints
threads: 4
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Prove
# The outer time-out only catches a checker that overruns its own budget.
echo "equiv $level: proving, budget $budget s"
start=$(date +%s)
(cd "$work" && timeout --kill-after=30 $((budget + 300)) eqcheck --config job.yaml) 2>&1 | tee "$work/eqcheck.out"
code=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

# Report the verdict
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.out" | tail -1)
case $code in
  0) meaning="equivalent" ;;
  1) meaning="not equivalent" ;;
  2) meaning="no answer" ;;
  3) meaning="the netlist was refused" ;;
  4) meaning="the job, a library or the reference was refused" ;;
  124|137) meaning="timed out after $seconds s" ;;
  *) meaning="the checker could not run" ;;
esac
if [ "$code" -ne 0 ] || [[ "$verdict" != "Verdict: EQUIVALENT"* ]]; then
  fail "$meaning (exit $code) after $seconds s, see $work/eqcheck.out"
fi
points=$(python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
counted = report["counted"]
print("%d outputs and %d macro pins compared" % (counted["outputs_compared"], counted["box_pins_compared"]))' \
  "$work/report.json") || fail "the checker wrote no readable report"
echo "equiv $level: PASS, equivalent in $seconds s, $points"
