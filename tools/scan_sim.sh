#!/usr/bin/env bash
# Scan shift simulation in Poppy
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build}
top_netlist=${TOP_NETLIST:-$build/rosario_bie/final.v}
quad_netlist=${QUAD_NETLIST:-$build/rosario_quad/final.v}
top_chains=${TOP_CHAINS:-$build/rosario_bie/scan_chains.txt}
quad_chains=${QUAD_CHAINS:-$build/rosario_quad/scan_chains.txt}
chain_list=${CHAIN_LIST:-$build/rosario_bie/views/rosario_bie_scan_chains.txt}
work=${SCAN_WORK:-$build/tests/scan}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"

fail() {
  echo "scan_sim: FAIL, $*"
  exit 1
}

# Check the tools and inputs
command -v poppy >/dev/null || fail "poppy is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"
for file in "$top_netlist" "$quad_netlist" "$top_chains" "$quad_chains" "$chain_list" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    tests/scan/rosario_scan_tb.sv scripts/scan_chains.py; do
  [ -s "$file" ] || fail "$file is missing"
done
rm -rf "$work/trace" "$work/sim.log"
mkdir -p "$work/cache" || fail "can't make $work"
echo "scan_sim: top $top_netlist"
echo "scan_sim: partition $quad_netlist"
echo "scan_sim: chain list $chain_list"

# Tap the listed flops, then trace the netlists against the list
# A trace that disagrees with the list fails the run, but the simulation still runs on the list's taps to show what the
# tester would see.
python3 scripts/scan_chains.py --top-netlist "$top_netlist" --partition-netlist "$quad_netlist" \
  --top-chains "$top_chains" --partition-chains "$quad_chains" --chain-list "$chain_list" --out "$work/trace"
trace_code=$?
[ -s "$work/trace/lengths.f" ] && [ -s "$work/trace/rosario_scan_taps.sv" ] || fail "no taps written from the chain list"

# Simulate from X with the kit's cell models and no specify blocks
# The cells carry only zero delays, so the run checks connection and order but no timing.
start=$(date +%s)
echo "scan_sim: simulating, log in $work/sim.log"
poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify --top rosario_scan_tb --seed 1 --threads 1 --build-threads 4 \
  --cache "$work/cache" \
  -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
  -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" -v "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$quad_netlist" "$top_netlist" "$work/trace/rosario_scan_taps.sv" tests/scan/rosario_scan_tb.sv \
  -f "$work/trace/lengths.f" > "$work/sim.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
grep -E '^scan: ' "$work/sim.log" | sed 's/^scan: /scan_sim: /'

# Name the first wrong flops from the list
grep -E '^scan: .* chain [0-9]+ flop [0-9]+ holds' "$work/sim.log" | head -8 | while read -r line; do
  chain=$(echo "$line" | sed -E 's/.* chain ([0-9]+) flop.*/\1/')
  position=$(echo "$line" | sed -E 's/.* flop ([0-9]+) holds.*/\1/')
  name=$(awk -v chain="$chain" -v position="$position" \
    '$1 == "chain" { current = $2 } $1 == position && $2 == "flop" && current == chain { print $4 }' "$chain_list")
  echo "scan_sim: chain $chain flop $position is ${name:-not in the list}"
done

# Judge the run
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$work/sim.log" | tail -1)
figure=$(grep -E '^FIGURE ' "$work/sim.log" | tail -1)
trace_note=""
[ $trace_code -eq 0 ] || trace_note=", and the netlist trace failed"
if [ $code -ne 0 ] || [ "$verdict" != "SCAN PASS" ] || grep -q 'SCAN FAIL' "$work/sim.log"; then
  grep -m 5 -i -E 'error|SCAN FAIL' "$work/sim.log" | sed 's/^/  /'
  [ -n "$figure" ] && echo "$figure"
  fail "exit $code after $seconds s, ${verdict:-no verdict}$trace_note"
fi
[ -n "$figure" ] || fail "no figure in $work/sim.log"
echo "$figure"
[ $trace_code -eq 0 ] || fail "the simulation passed in $seconds s$trace_note"
echo "scan_sim: PASS in $seconds s"
