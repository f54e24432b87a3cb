#!/usr/bin/env bash
# Run one partition testbench in Poppy, four-state
# Usage: extra_bench_sim.sh TOP BENCH_FILE... [+PLUSARG...]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top=${1:?usage: extra_bench_sim.sh TOP BENCH_FILE... [+PLUSARG...]}
shift
build=${BENCH_BUILD:-/var/cache/rosario-build/extra_bench/$top}
design_file=${BENCH_DESIGN:-designs/rosario_quad.json}
period_ns=${PERIOD_NS:-8}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"

# Split bench files from plusargs
bench=()
plusargs=()
for word in "$@"; do
  case $word in
    +*) plusargs+=("$word") ;;
    *) bench+=("$word") ;;
  esac
done
[ ${#bench[@]} -gt 0 ] || { echo "extra_bench_sim: no bench file given"; exit 1; }
for file in "$design_file" "${bench[@]}"; do
  [ -f "$file" ] || { echo "extra_bench_sim: $file is missing"; exit 1; }
done

# Collect the design files of the level, then the bank models, cells and bench
mkdir -p "$build/cache"
list=$build/files.f
: > "$list"
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_file")
for pattern in "${design[@]}"; do
  for file in $pattern; do
    [ -f "$file" ] || { echo "extra_bench_sim: design file $file is missing"; exit 1; }
    grep -qxF "$root/$file" "$list" || echo "$root/$file" >> "$list"
  done
done
{
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  for file in tb/cells/*.v "${bench[@]}"; do
    echo "$root/$file"
  done
} >> "$list"
echo "extra_bench_sim: $top, $(wc -l < "$list") files from $design_file, log in $build"

# Pass on a last line of BENCH PASS with no failure printed and exit code 0
name=$(echo "${plusargs[*]:-default}" | tr -d '+' | tr ' ' ',')
seed=$(echo "${plusargs[*]:-}" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
log=$build/run.$name.log
start=$(date +%s.%N)
poppy sim -f "$list" -DFUNCTIONAL --timescale 1ns/1ps --top "$top" --seed "${seed:-1}" \
  --threads 1 --build-threads 4 --cache "$build/cache" "${plusargs[@]}" +period_ns="$period_ns" > "$log" 2>&1
code=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
verdict=$(grep -v '^\s*$' "$log" | tail -n 1)
if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
  printf 'extra_bench_sim: %s %-20s pass  %7.1f s\n' "$top" "$name" "$seconds"
  exit 0
fi
printf 'extra_bench_sim: %s %-20s FAIL  %7.1f s  exit %s  %s\n' "$top" "$name" "$seconds" "$code" \
  "$(grep -m 1 -i -E 'BENCH FAIL|error' "$log" | cut -c 1-160)"
exit 1
