#!/usr/bin/env bash
# IR drop sum check on hand-written reports
set -uo pipefail

cases=tests/cases/ir_sum
check="python3 scripts/check_ir.py --pending /dev/null"
passed=0
failed=0

prefix=test-check-ir
source scripts/expect_case.sh

quad="--quad-workload $cases/rosario_quad.workload.json --quad-bist $cases/rosario_quad.bist.json"
top="--top-workload $cases/rosario_bie.workload.json --top-bist $cases/rosario_bie.bist.json"

expect "both levels within the limit" 0 "ir_drop_sum_pct *1.129 *ok" $check $quad $top
expect "top BIST power too high" 1 "ir_drop_sum_pct .* MISS" \
  $check $quad --top-workload $cases/rosario_bie.workload.json --top-bist $cases/rosario_bie.bist_heavy.json
expect "partition drop missing from both runs" 1 "neither report of rosario_quad" \
  $check --quad-workload $cases/rosario_quad.no_drop.json --quad-bist $cases/rosario_quad.bist_no_drop.json $top
expect "partition drop given without its voltage" 1 "has no figure ir_drop_mv" \
  $check --quad-workload $cases/rosario_quad.no_voltage.json --quad-bist $cases/rosario_quad.bist.json $top
expect "report file missing" 1 "can't read" \
  $check $quad --top-workload $cases/rosario_bie.workload.json --top-bist $cases/absent.json
expect "report of the wrong level" 1 "not on rosario_bie" \
  $check $quad --top-workload $cases/rosario_bie.workload.json --top-bist $cases/rosario_quad.bist.json
expect "same report for both runs" 1 "same report" \
  $check $quad --top-workload $cases/rosario_bie.workload.json --top-bist $cases/rosario_bie.workload.json
expect "drops at different supplies" 1 "supplies from" \
  $check $quad --top-workload $cases/rosario_bie.slow_supply.json --top-bist $cases/rosario_bie.bist.json
expect "miss excused by the pending list" 0 "ir_drop_sum_pct .* pending" \
  $check --pending $cases/pending $quad --top-workload $cases/rosario_bie.workload.json --top-bist $cases/rosario_bie.bist_heavy.json
expect "partitions' power left out at the top" 1 "leaves out the partitions' power" \
  $check $quad --top-workload $cases/rosario_bie.workload.json --top-bist $cases/rosario_bie.bist_estimated.json
expect "limit tightened" 1 "ir_drop_sum_pct .* MISS" env CHECK_LIMITS=ir_drop_sum_pct=1.0 $check $quad $top

echo "test-check-ir: $passed passed, $failed failed"
[ "$failed" = 0 ]
