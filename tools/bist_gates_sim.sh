#!/usr/bin/env bash
# Memory BIST from the TAP on the final netlists, in Poppy
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
mode=${1:-runs}
build=${BUILD_DIR:-$root/build}
top_netlist=${TOP_NETLIST:-$build/rosario_bie/final.v}
quad_netlist=${QUAD_NETLIST:-$build/rosario_quad/final.v}
work=${BIST_WORK:-$build/tests/bist_gates}
jobs=${BIST_JOBS:-1}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=tests/bist_gates
cd "$root"

fail() {
  echo "bist_gates_sim: FAIL, $*"
  exit 1
}

case $mode in
  runs|faults) ;;
  *) echo "usage: tools/bist_gates_sim.sh [runs|faults]"; exit 1 ;;
esac

# List the banks in fail-bit order
# Bit i is bank i mod 4 of partition q(i / 4), with q0 to q3 placed as u_quad_se, u_quad_sw, u_quad_nw and u_quad_ne,
# and bits 16 and 17 are the reference banks.
banks=()
for partition in u_quad_se u_quad_sw u_quad_nw u_quad_ne; do
  for bank in 0 1 2 3; do
    banks+=("$partition.u_bank$bank")
  done
done
banks+=(u_refstore.u_bank0 u_refstore.u_bank1)

# Check the tools and inputs
command -v poppy >/dev/null || fail "poppy is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"
command -v timeout >/dev/null || fail "timeout is not installed"
for file in "$top_netlist" "$quad_netlist" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    $bench/rosario_bist_fault_pkg.sv $bench/rosario_bist_bank.sv $bench/rosario_bist_tb.sv $bench/make_swaps.py; do
  [ -s "$file" ] || fail "$file is missing"
done

# Run the faulty copies, each of which must fail
if [ "$mode" = faults ]; then
  copies=$work/faults
  rm -rf "$copies"
  mkdir -p "$copies" || fail "can't make $copies"
  python3 $bench/make_swaps.py --top-netlist "$top_netlist" --partition-netlist "$quad_netlist" --out "$copies" \
    || fail "the fault generator failed"
  caught=0
  missed=0
  while read -r copy level runs; do
    [ -s "$copies/$copy" ] || fail "the generator wrote no $copy"
    if [ "$level" = top ]; then
      variables=(TOP_NETLIST="$copies/$copy" QUAD_NETLIST="$quad_netlist")
    else
      variables=(TOP_NETLIST="$top_netlist" QUAD_NETLIST="$copies/$copy")
    fi
    echo "bist_gates_sim: $copy with runs $runs"
    env "${variables[@]}" BIST_WORK="$work/faults/${copy%.v}" BIST_RUNS="$runs" bash "$0" runs > "$copies/${copy%.v}.log" 2>&1
    code=$?
    grep -E '^bist_gates_sim: .*FAIL|^  BIST FAIL' "$copies/${copy%.v}.log" | sed 's/^bist_gates_sim: /  /' | head -8
    if [ $code -ne 0 ] && grep -q 'BIST FAIL' "$copies/${copy%.v}".log; then
      caught=$((caught + 1))
    else
      echo "bist_gates_sim: $copy passed, which it must not"
      missed=$((missed + 1))
    fi
  done < <(python3 $bench/make_swaps.py --list)
  for run in unmatched short_poll; do
    echo "bist_gates_sim: run $run on the final netlists"
    BIST_WORK="$work/faults/$run" BIST_RUNS=$run bash "$0" runs > "$copies/$run.log" 2>&1
    code=$?
    grep -E '^bist_gates_sim: .*FAIL|^  BIST FAIL' "$copies/$run.log" | sed 's/^bist_gates_sim: /  /' | head -8
    if [ $code -ne 0 ] && grep -q 'BIST FAIL' "$copies/$run.log"; then
      caught=$((caught + 1))
    else
      echo "bist_gates_sim: run $run passed, which it must not"
      missed=$((missed + 1))
    fi
  done
  [ $caught -gt 0 ] && [ $missed -eq 0 ] || fail "$missed of $((caught + missed)) faulty inputs passed"
  echo "bist_gates_sim: PASS, all $caught faulty inputs failed"
  exit 0
fi

# Find every bank of the netlists and match the list to them
bank_paths=$work/bank_paths.txt
mkdir -p "$work" || fail "can't make $work"
python3 - "$top_netlist" "$quad_netlist" "${banks[@]}" > "$bank_paths" <<'PYTHON' || fail "the banks of the netlists don't match the fail bits"
import re
import sys

macro = re.compile(r"^\s*RM_IHPSG13_1P_512x64_c2_bm_bist\s+(\\\S+|\S+)\s*\(", re.M)
partition = re.compile(r"^\s*rosario_quad\s+(\\\S+|\S+)\s*\(", re.M)
top = open(sys.argv[1]).read()
quad = open(sys.argv[2]).read()
inside = [name.lstrip("\\") for name in macro.findall(quad)]
paths = [name.lstrip("\\") for name in macro.findall(top)]
for instance in partition.findall(top):
    paths += [f"{instance.lstrip(chr(92))}.{name}" for name in inside]
wanted = sys.argv[3:]
found = 0
for name in wanted:
    hits = [path for path in paths if f".{name}." in f".{path}."]
    if len(hits) != 1:
        sys.stderr.write(f"bist_gates_sim: {name} matches {len(hits)} banks of the netlists\n")
        sys.exit(1)
    print(f"{name} {hits[0]}")
    found += 1
if found != len(paths):
    sys.stderr.write(f"bist_gates_sim: the netlists hold {len(paths)} banks, the fail bits name {found}\n")
    sys.exit(1)
PYTHON
echo "bist_gates_sim: top $top_netlist"
echo "bist_gates_sim: partition $quad_netlist"
echo "bist_gates_sim: $(wc -l < "$bank_paths") banks found in the netlists, each on its own fail bit"

# List the runs by name, bank model, faults and expected fail bits
# Bank b fails in run k when bit k of b + 1 is set, so every bank has its own pattern over the five runs.
# The stuck bit and its value move from bank to bank and from run to run.
run_list=$work/runs.txt
: > "$run_list"
echo "clean kit - 00000" >> "$run_list"
for k in 0 1 2 3 4; do
  faults=""
  expected=0
  for b in "${!banks[@]}"; do
    if (( ((b + 1) >> k) & 1 )); then
      faults="$faults${faults:+,}${banks[$b]}:$(( (7 * b + 13 * k) % 64 )):$(( (b / 2 + k) % 2 ))"
      expected=$(( expected | (1 << b) ))
    fi
  done
  printf 'fault%d fault %s %05x\n' "$k" "$faults" "$expected" >> "$run_list"
done
echo "nofault fault - 00000" >> "$run_list"
echo "waited kit - 00000 +wait_cycles=1700 +max_polls=1" >> "$run_list"
echo "unmatched fault u_quad_se.u_bank4:0:1 00000" >> "$run_list"
echo "short_poll kit - 00000 +max_polls=4" >> "$run_list"
selected=${BIST_RUNS:-clean waited fault0 fault1 fault2 fault3 fault4 nofault}

# Run one simulation
simulate() {
  local name=$1 model=$2 faults=$3 expected=$4 extra=$5
  local folder=$work/$name
  local models=(-v "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v")
  local plusargs=(+run="$name" +bank_model="$model" +expect_fail="$expected")
  local more=()
  rm -rf "$folder"
  mkdir -p "$folder/cache"
  [ "$model" = fault ] && models=($bench/rosario_bist_bank.sv)
  [ "$faults" != - ] && plusargs+=(+bist_fault="$faults")
  [ -n "$extra" ] && read -r -a more <<< "$extra" && plusargs+=("${more[@]}")
  # The cells carry only zero delays, so the run checks values and connections but no timing.
  timeout "${BIST_TIMEOUT_S:-300}" poppy sim -DFUNCTIONAL -DCLK_PERIOD_NS="${CORE_PERIOD:-8.0}" --timescale 1ns/1ps -nospecify --top rosario_bist_tb --seed 1 \
    --threads 1 --build-threads 1 --cache "$folder/cache" \
    -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${models[@]}" "$quad_netlist" "$top_netlist" $bench/rosario_bist_fault_pkg.sv $bench/rosario_bist_tb.sv \
    "${plusargs[@]}" > "$folder/sim.log" 2>&1
  echo $? > "$folder/exit"
}

# Start the runs, at most $jobs side by side
start=$(date +%s)
names=()
for name in $selected; do
  line=$(grep -E "^$name " "$run_list") || fail "no run named $name"
  read -r _ model faults expected extra <<< "$line"
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "bist_gates_sim: run $name, $model bank model, expecting fail bits $expected, log in $work/$name/sim.log"
  simulate "$name" "$model" "$faults" "$expected" "${extra:-}" &
done
wait
[ ${#names[@]} -gt 0 ] || fail "no runs selected"

# Judge every run
failed=0
for name in "${names[@]}"; do
  log=$work/$name/sim.log
  code=$(cat "$work/$name/exit" 2>/dev/null || echo none)
  verdict=$(grep -E '^BIST (PASS|FAIL)' "$log" | tail -1)
  figure=$(grep -E '^FIGURE ' "$log" | tail -1)
  grep -E '^bist: (IDCODE|done|partition q0|[0-9]+ banks)' "$log" | sed "s/^bist: /bist_gates_sim: $name: /"
  if [ "$code" != 0 ] || [ "$verdict" != "BIST PASS" ] || grep -q 'BIST FAIL' "$log" || [ -z "$figure" ]; then
    grep -m 3 -i -E 'error|BIST FAIL' "$log" | sed 's/^/  /'
    echo "bist_gates_sim: run $name FAIL, simulator exit $code, ${verdict:-no verdict}"
    failed=$((failed + 1))
  else
    echo "$figure"
  fi
done
seconds=$(( $(date +%s) - start ))
[ $failed -eq 0 ] || fail "$failed of ${#names[@]} runs failed after $seconds s"
echo "bist_gates_sim: PASS, ${#names[@]} runs in $seconds s"
