#!/usr/bin/env bash
# Run the testbench in Poppy, four-state, one run per line of tb/runs.txt
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-/var/cache/rosario-build/bench/poppy}
period_ns=${PERIOD_NS:-8}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"

# Collect the design files, from design.json when it is there
if [ -f design.json ]; then
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  design=(rtl/common/rosario_pkg.sv rtl/common/*.sv rtl/quad/*.sv rtl/top/*.sv)
fi
mkdir -p "$build/cache"
list=$build/files.f
: > "$list"
for pattern in "${design[@]}"; do
  for file in $pattern; do
    grep -qxF "$root/$file" "$list" || echo "$root/$file" >> "$list"
  done
done
{
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  for file in tb/cells/*.v model/rosario_model_pkg.sv tb/rosario_bench_pkg.sv tb/rosario_bie_monitor.sv \
      tb/rosario_bie_tb.sv; do
    echo "$root/$file"
  done
} >> "$list"
echo "bench_sim: $(wc -l < "$list") files, logs in $build"

# Each run passes on a last line of BENCH PASS with no failure printed and exit code 0
passed=0
failed=0
while read -r line; do
  [ -z "$line" ] && continue
  name=$(echo "$line" | tr -d '+' | tr ' ' ',')
  seed=$(echo "$line" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  poppy sim -f "$list" -DFUNCTIONAL --timescale 1ns/1ps --top rosario_bie_tb --seed "${seed:-1}" \
    --threads 1 --build-threads 4 --cache "$build/cache" $line +period_ns="$period_ns" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -E '^(- |FIGURE )' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'bench_sim: %-28s pass  %7.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'bench_sim: %-28s FAIL  %7.1f s  exit %s  %s\n' "$name" "$seconds" "$code" \
      "$(grep -m 1 -i -E 'BENCH FAIL|error' "$log" | cut -c 1-160)"
  fi
done < "${BENCH_RUNS:-tb/runs.txt}"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
