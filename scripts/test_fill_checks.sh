#!/usr/bin/env bash
# The fill checks on hand-written inputs: the timing table, the density report and the capacitance comparison
set -uo pipefail

cases=tests/cases/fill
python=${PYTHON_EXE:-python3}
passed=0
failed=0
prefix=test-fill-checks
source scripts/expect_case.sh
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Timing with the fill against timing without it
python3 $cases/make_tree.py $work/good
python3 $cases/make_tree.py $work/negative --negative-hold
python3 $cases/make_tree.py $work/missing --drop-report
python3 $cases/make_tree.py $work/loss --endpoint-loss 0.012
expect "timing table, every slack at least 0" 0 "every setup and hold slack with the fill is at least 0" \
  python3 scripts/fill_table.py $work/good
expect "timing table, a negative hold slack with the fill" 1 "negative slack with the fill" \
  python3 scripts/fill_table.py $work/negative
expect "timing table, a report missing" 1 "missing report" python3 scripts/fill_table.py $work/missing
expect "timing table, an endpoint's hold loss" 0 "endpoint under +0.2 ns 0.012 ns, r1/D" \
  python3 scripts/fill_table.py $work/loss

# Density on the filled copy
density="python3 scripts/density_report.py --pending /dev/null"
expect "density, window rules pass" 0 "every window rule passes" $density $cases/density_pass.lyrdb $cases/coverage.txt
expect "density, a window fails" 1 "window rules fail: M2Fil.h: 1 windows" \
  $density $cases/density_window.lyrdb $cases/coverage.txt
echo "density:rosario_bie:M2Fil.h  a reason" > $work/pending
expect "density, a failing window rule on the pending list" 0 "window rules pending: M2Fil.h: 1 windows" \
  python3 scripts/density_report.py --pending $work/pending $cases/density_window.lyrdb $cases/coverage.txt
expect "density, no pending list" 1 "can't read the pending list" \
  python3 scripts/density_report.py --pending $work/absent $cases/density_window.lyrdb $cases/coverage.txt
sed 's/Metal1     drawn  28.00%/Metal1     drawn  36.00%/' $cases/coverage.txt > $work/coverage_high.txt
expect "density, the deck and the coverage disagree" 1 "disagree" $density $cases/density_pass.lyrdb $work/coverage_high.txt
expect "density, no report" 1 "can't read" $density $work/absent.lyrdb $cases/coverage.txt

# The trace of the failing windows
$python $cases/make_window_gds.py $work/window.gds
$python $cases/make_window_gds.py $work/window_no_bank.gds --no-bank
sed 's/polygon: (0,0;0,800;800,800;800,0)/polygon: (0,0;zero,800)/' $cases/density_window.lyrdb > $work/window_bad.lyrdb
expect "window trace, one failing window" 0 "M2Fil.h   (0,0)-(800,800)              10.00%   0.00%  10.00%  25.00%  25.00%" \
  $python scripts/density_windows.py $work/window.gds $cases/density_window.lyrdb
expect "window trace, no bank" 1 "no bank cell" $python scripts/density_windows.py $work/window_no_bank.gds $cases/density_window.lyrdb
expect "window trace, a marker that can't be parsed" 1 "can't parse a marker" \
  $python scripts/density_windows.py $work/window.gds $work/window_bad.lyrdb
sed 's/polygon: (0,0;0,800;800,800;800,0)/polygon: (100,0;100,800;900,800;900,0)/' $cases/density_window.lyrdb > $work/window_off.lyrdb
expect "window trace, a window off the tile grid" 1 "lies on no 400 um grid" \
  $python scripts/density_windows.py $work/window.gds $work/window_off.lyrdb

# Capacitance by net class: the two SPEFs must hold the same nets
expect "capacitance, the same nets" 0 "clock" python3 scripts/fill_cap_delta.py rosario_quad $cases/bare.spef $cases/bare.spef
expect "capacitance, a net missing" 1 "in one SPEF only" \
  python3 scripts/fill_cap_delta.py rosario_quad $cases/bare.spef $cases/filled_short.spef

echo "$prefix: $passed passed, $failed failed"
test $failed -eq 0
