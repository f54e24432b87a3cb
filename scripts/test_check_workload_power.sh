#!/usr/bin/env bash
# Workload power check on hand-written reports
set -uo pipefail

cases=tests/cases/workload_power
check="python3 scripts/check_workload_power.py --pending /dev/null"
passed=0
failed=0

prefix=test-check-workload-power
source scripts/expect_case.sh

top="--top-workload $cases/rosario_bie.workload.json --top-bist $cases/rosario_bie.bist.json"
quad="--quad-workload $cases/rosario_quad.workload.json --quad-bist $cases/rosario_quad.bist.json"

expect "partition within the 125 MHz target" 0 "workload_power_mw 25.40 *ok" $check --period 8.0 $quad $top
expect "partition over the 125 MHz target" 1 "workload_power_mw 31.00 *MISS" \
  $check --period 8.0 --quad-workload $cases/rosario_quad.workload_heavy.json --quad-bist $cases/rosario_quad.bist.json $top
expect "partition within the 133 MHz target" 0 "at most 32.3 mW" \
  $check --period 7.5 --quad-workload $cases/rosario_quad.workload_heavy.json --quad-bist $cases/rosario_quad.bist.json $top
expect "period without a target" 1 "no workload target" $check --period 10 $quad $top
expect "report file missing" 1 "can't read" \
  $check --period 8.0 --quad-workload $cases/absent.json --quad-bist $cases/rosario_quad.bist.json $top
expect "report of the wrong level" 1 "not on rosario_quad" \
  $check --period 8.0 --quad-workload $cases/rosario_bie.workload.json --quad-bist $cases/rosario_quad.bist.json $top
expect "power check failed in the run" 1 "the power check says fail" \
  $check --period 8.0 --quad-workload $cases/rosario_quad.workload_failed.json --quad-bist $cases/rosario_quad.bist.json $top
expect "no activity window" 1 "no activity window" \
  $check --period 8.0 --quad-workload $cases/rosario_quad.no_window.json --quad-bist $cases/rosario_quad.bist.json $top
expect "same run for the workload and BIST" 1 "same activity window" \
  $check --period 8.0 --quad-workload $cases/rosario_quad.bist.json --quad-bist $cases/rosario_quad.bist.json $top
expect "miss excused by the pending list" 0 "workload_power_mw 31.00 *pending" \
  python3 scripts/check_workload_power.py --pending $cases/pending --period 8.0 \
  --quad-workload $cases/rosario_quad.workload_heavy.json --quad-bist $cases/rosario_quad.bist.json $top

echo "test-check-workload-power: $passed passed, $failed failed"
test $failed -eq 0
