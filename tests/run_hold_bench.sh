#!/usr/bin/env bash
# Run the partition read suppression testbench, one run a seed
# Usage: run_hold_bench.sh [SEED...]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design_root=${HOLD_ROOT:-$root}
build=${HOLD_BUILD:-/var/cache/rosario-holdbench/bench}
hook=$design_root/tools/extra_bench_sim.sh
[ -f "$hook" ] || { echo "run_hold_bench: $hook is missing"; exit 1; }
[ $# -gt 0 ] || set -- 1

# Run each seed with the partition's design files
echo "run_hold_bench: rosario_quad_hold_tb on $design_root/rtl, seeds $*"
failed=0
for seed in "$@"; do
  BENCH_BUILD=$build BENCH_DESIGN=designs/rosario_quad.json \
    bash "$hook" rosario_quad_hold_tb tb/rosario_quad_hold_tb.sv "+seed=$seed" || failed=$((failed + 1))
  grep -h -E 'bank reads for|first read' "$build/run.seed=$seed.log" 2>/dev/null | sed 's/^/run_hold_bench:   /'
done

echo "run_hold_bench: $(($# - failed)) passed, $failed failed"
[ $failed -eq 0 ]
