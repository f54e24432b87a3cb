#!/usr/bin/env bash
# Four-state reset check in Poppy, on the RTL or the final netlists
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
view=${1:-}
build=${BUILD_DIR:-$root/build}
rtl=${RTL_DIR:-$root/rtl}
top_netlist=${TOP_NETLIST:-$build/rosario_bie/final.v}
quad_netlist=${QUAD_NETLIST:-$build/rosario_quad/final.v}
work=${XRESET_WORK:-$build/tests/xreset}/$view
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"

fail() {
  echo "xreset_sim $view: FAIL, $*"
  exit 1
}

case $view in
  rtl|netlist) ;;
  *) echo "usage: tools/xreset_sim.sh rtl|netlist"; exit 1 ;;
esac

# Check the tools and the common inputs
command -v poppy >/dev/null || fail "poppy is not installed"
for file in "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    tests/xreset/rosario_xreset_tb.sv; do
  [ -s "$file" ] || fail "$file is missing"
done
rm -rf "$work"
mkdir -p "$work/cache" || fail "can't make $work"
list=$work/files.f

# List the design, the RTL with the bench's clock gate model or the netlists with the kit's cells
if [ "$view" = rtl ]; then
  [ -s "$root/design.json" ] || fail "design.json is missing"
  mapfile -t patterns < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json") || fail "can't read design.json"
  for pattern in "${patterns[@]}"; do
    found=0
    for file in "$rtl"/${pattern#rtl/}; do
      [ -s "$file" ] || continue
      found=1
      grep -qxF "$file" "$list" 2>/dev/null || echo "$file" >> "$list"
    done
    [ $found = 1 ] || fail "no source matches $rtl/${pattern#rtl/}"
  done
  for file in tb/cells/*.v; do
    echo "$root/$file" >> "$list"
  done
  echo "xreset_sim $view: $(wc -l < "$list") sources from $rtl"
else
  for file in "$top_netlist" "$quad_netlist" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
    [ -s "$file" ] || fail "$file is missing"
  done
  {
    echo "-v $cells/sg13g2_udp.v"
    echo "-v $cells/sg13g2_stdcell.v"
    echo "$quad_netlist"
    echo "$top_netlist"
  } > "$list"
  echo "xreset_sim $view: $top_netlist with $quad_netlist"
fi
{
  echo "-v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "-v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$root/tests/xreset/rosario_xreset_tb.sv"
} >> "$list"

# Simulate from X
# Cells run without their specify blocks, so the netlist is checked for values and not for timing.
options=()
[ "$view" = netlist ] && options+=(-nospecify)
start=$(date +%s)
echo "xreset_sim $view: simulating, log in $work/sim.log"
poppy sim -DFUNCTIONAL -DCLK_PERIOD_NS="${CORE_PERIOD:-8.0}" --timescale 1ns/1ps "${options[@]}" --top rosario_xreset_tb --seed 1 --threads 1 \
  --build-threads 4 --cache "$work/cache" -f "$list" > "$work/sim.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
grep -E '^xreset: ' "$work/sim.log" | sed "s/^xreset: /xreset_sim $view: /"

# Judge the run
verdict=$(grep -E '^XRESET (PASS|FAIL)' "$work/sim.log" | tail -1)
figure=$(grep -E '^FIGURE ' "$work/sim.log" | tail -1)
if [ $code -ne 0 ] || [ "$verdict" != "XRESET PASS" ] || [ -z "$figure" ]; then
  grep -m 5 -i -E 'error' "$work/sim.log" | sed 's/^/  /'
  [ -n "$figure" ] && echo "$figure"
  fail "exit $code after $seconds s, ${verdict:-no verdict}"
fi
echo "$figure"
echo "xreset_sim $view: PASS in $seconds s"
