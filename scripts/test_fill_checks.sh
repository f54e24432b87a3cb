#!/usr/bin/env bash
# The fill checks on hand-written inputs: the timing table, the density report, the window check and the capacitance comparison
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
python3 $cases/make_tree.py $work/negative_clocks --negative-clock-hold
python3 $cases/make_tree.py $work/missing --drop-report
python3 $cases/make_tree.py $work/loss --endpoint-loss 0.012
python3 $cases/make_tree.py $work/rest --rest-behind-ports
expect "timing table, every slack at least 0" 0 "every setup and hold slack with the fill is at least 0" \
  python3 scripts/fill_table.py $work/good
expect "timing table, a negative hold slack with the fill" 1 "negative slack with the fill" \
  python3 scripts/fill_table.py $work/negative
expect "timing table, a negative hold slack with the fill on the clocks only" 1 "clock_only/flat/func_fast.log: hold -0.004" \
  python3 scripts/fill_table.py $work/negative_clocks
expect "timing table, a report missing" 1 "missing report" python3 scripts/fill_table.py $work/missing
expect "timing table, an endpoint's hold loss" 0 "endpoint under +0.2 ns 0.012 ns, r1/D" \
  python3 scripts/fill_table.py $work/loss
expect "timing table, the rest behind a port path" 0 "rosario_bie   the rest             +0.500     +0.480" \
  python3 scripts/fill_table.py $work/rest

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

# Every 800 um window over the block, stepped by 100 um
density_gds="$python $cases/make_density_gds.py"
windows="$python scripts/check_windows.py --threads 2"
$density_gds $work/density.gds
$density_gds $work/density_hole.gds --hole 400,200
$density_gds $work/density_no_metal4.gds --drop Metal4
$density_gds $work/density_over.gds --over
$density_gds $work/density_split.gds --fill-gds $work/density_split_fill.gds
$density_gds $work/density_small.gds --size 700,1330
expect "windows, every window within the limits" 0 \
  "Metal1  77 windows, lowest 29.53% at (0,0), highest 39.38% at (950,0), 0 under 25%, 0 over 75%" \
  $windows $work/density.gds
expect "windows, the verdict" 0 "every window within 25-75% on Metal1..Metal5" $windows $work/density.gds
expect "windows, the fill taken out of one window" 1 "Metal2  77 windows, lowest 20.00% at (400,200)" \
  $windows $work/density_hole.gds
expect "windows, the count of failing windows" 1 "5 windows fail: Metal2 5 under 25%" \
  $windows $work/density_hole.gds
expect "windows, a layer missing" 1 "Metal4 (50/0, 50/22) has no shapes" $windows $work/density_no_metal4.gds
expect "windows, a window over 75%" 1 "Metal3 window at (950,530): 90.38%, over 75%" $windows $work/density_over.gds
expect "windows, no file" 1 "can't read" $windows $work/absent.gds
expect "windows, the fill in its own GDS" 0 \
  "Metal4  77 windows, lowest 30.00% at (0,0), highest 30.00% at (0,0), 0 under 25%, 0 over 75%" \
  $windows $work/density_split.gds --fill $work/density_split_fill.gds
expect "windows, the top without its fill GDS" 1 "154 windows fail: Metal2 77 under 25%, Metal4 77 under 25%" \
  $windows $work/density_split.gds
expect "windows, a block smaller than a window" 1 "holds no 800 um window" $windows $work/density_small.gds

# The block's fill on the small top: kept out of the bank by its marker, and not without it
$python scripts/metal_fill.py $work/window.gds $work/window_fill.gds --layers Metal2 --workers 2 > $work/window_fill.log
$python scripts/metal_fill.py $work/window.gds $work/window_fill_bad.gds --layers Metal2 --workers 2 --strip-keepouts \
  > $work/window_fill_bad.log
expect "block fill, the bank kept out" 0 "no fill inside a bank outline" \
  $python scripts/check_bank_fill.py $work/window.gds --fill $work/window_fill.gds --expect-banks 1
expect "block fill, drawn without the bank's marker" 1 "lie inside bank outlines" \
  $python scripts/check_bank_fill.py $work/window.gds --fill $work/window_fill_bad.gds --expect-banks 1
expect "block fill, no layer with rules" 1 "no fill rules for layer Metal9" \
  $python scripts/metal_fill.py $work/window.gds $work/unused.gds --layers Metal9

# What fills each flagged window
expect "window cause, one flagged window" 0 "M2Fil.h  (0,0)-(800,800)              10.00%  61.23%   0.00%   0.00%" \
  $python scripts/window_cause.py $work/window.gds $work/window.gds $cases/density_window.lyrdb $work/window.gds --workers 1
expect "window cause, no window marker" 1 "holds no window marker" \
  $python scripts/window_cause.py $work/window.gds $work/window.gds $cases/density_pass.lyrdb $work/window.gds --workers 1

# Capacitance by net class: the two SPEFs must hold the same nets
expect "capacitance, the same nets" 0 "clock" python3 scripts/fill_cap_delta.py rosario_quad $cases/bare.spef $cases/bare.spef
expect "capacitance, a net missing" 1 "in one SPEF only" \
  python3 scripts/fill_cap_delta.py rosario_quad $cases/bare.spef $cases/filled_short.spef

# Fill on the clock nets only: the clock's section from the filled SPEF, the data net's from the bare one
sed -e 's/^\*D_NET \*1 0.0100/*D_NET *1 0.0130/' -e 's/^\*D_NET \*2 0.0020/*D_NET *2 0.0025/' $cases/bare.spef > $work/filled.spef
expect "clock-only wires, the clock net filled" 0 "D_NET .1 0.0130" \
  bash -c "python3 scripts/spef_mix.py rosario_quad $cases/bare.spef $work/filled.spef $work/mix.spef && cat $work/mix.spef"
expect "clock-only wires, the data net bare" 0 "D_NET .2 0.0020" cat $work/mix.spef
expect "clock-only wires, a net missing" 1 "hold different nets" \
  python3 scripts/spef_mix.py rosario_quad $cases/bare.spef $cases/filled_short.spef $work/mix_short.spef
sed 's/^\*2 data_net/*2 other_net/' $work/filled.spef > $work/renamed.spef
expect "clock-only wires, name maps that differ" 1 "differ in their header or name map" \
  python3 scripts/spef_mix.py rosario_quad $cases/bare.spef $work/renamed.spef $work/mix_renamed.spef

# The kit's fill rules: a run folder with a log and a merged report
rules_run() {
  local folder=$1 marker=$2
  mkdir -p $folder
  echo "INFO | Total DRC Run time: 1.0 seconds" > $folder/run.log
  {
    echo "<report-database><categories>"
    for n in 1 2 3 4 5; do
      for rule in a1 a2 b c d; do echo "<category><name>M${n}Fil.$rule</name></category>"; done
    done
    echo "</categories><items>"
    test -z "$marker" || echo "<item><category>'$marker'</category></item>"
    echo "</items></report-database>"
  } > $folder/copy_rosario_bie_full.lyrdb
}
rules_run $work/rules_good ""
rules_run $work/rules_marker M3Fil.b
rules_run $work/rules_unfinished ""
echo "INFO | killed" > $work/rules_unfinished/run.log
expect "fill rules, no marker" 0 "the kit's fill rules pass" python3 scripts/fill_rules_report.py $work/rules_good $work/rules_good
rules_run $work/rules_tables ""
mv $work/rules_tables/copy_rosario_bie_full.lyrdb $work/rules_tables/copy_rosario_bie_metalnfiller.lyrdb
expect "fill rules, the one report of a run of tables" 0 "the kit's fill rules pass" \
  python3 scripts/fill_rules_report.py $work/rules_tables $work/rules_good
cp $work/rules_good/copy_rosario_bie_full.lyrdb $work/rules_tables/copy_rosario_bie_other.lyrdb
expect "fill rules, two reports and none merged" 1 "holds 0 merged reports" \
  python3 scripts/fill_rules_report.py $work/rules_tables $work/rules_good
expect "fill rules, a spacing marker" 1 "M3Fil.b: 1 markers" \
  python3 scripts/fill_rules_report.py $work/rules_good $work/rules_marker
expect "fill rules, a run that did not finish" 1 "did not finish" \
  python3 scripts/fill_rules_report.py $work/rules_unfinished $work/rules_good
sed -i 's/M5Fil.d/M5Fil.x/' $work/rules_good/copy_rosario_bie_full.lyrdb
expect "fill rules, a rule missing" 1 "lacks the rules M5Fil.d" \
  python3 scripts/fill_rules_report.py $work/rules_marker $work/rules_good

echo "$prefix: $passed passed, $failed failed"
test $failed -eq 0
