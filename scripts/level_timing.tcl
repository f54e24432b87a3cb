# Timing of one level's final database on its extracted wires, by path class, in one mode at one corner

source flow/common/kit.tcl
source scripts/path_classes.tcl

# Choose the level, mode and corner
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$level ni {rosario_quad rosario_bie} || $mode ni {func shift capture bist} || $corner ni {slow fast}} {
  puts "timing: LEVEL must be rosario_quad or rosario_bie, MODE func, shift, capture or bist, and CORNER slow or fast"
  exit 1
}
set prefix timing.$level.$mode.$corner
set out [expr {[info exists ::env(TIMING_DIR)] ? $::env(TIMING_DIR) : "$build_dir/timing"}]/${level}_${mode}_$corner
file mkdir $out

proc give_up {message} {
  puts "timing: $message"
  puts "timing: $::prefix failed"
  exit 1
}

# Read the final database and its wires at the corner
set database $build_dir/$level/final.odb
set spef $build_dir/$level/parasitics/${level}_$corner.spef
foreach file [list $database $spef] {
  if {![file readable $file]} {
    give_up "can't read $file"
  }
}
if {[catch {
  read_kit $level $corner
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  read_timing $level $mode
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
} message]} {
  give_up "can't read and constrain $level ($message)"
}
puts "timing: $level in $mode mode at the $corner corner, core period $core_period ns"

# Report
foreach {side check} {setup max hold min} {
  puts [format "%s: worst %s %s" $prefix $side [sta::format_time [sta::worst_slack_cmd $check] 3]]
}
report_endpoint_counts $prefix
set empty [report_path_classes $out $prefix]
puts "$prefix: [write_hold_endpoints $out] endpoints under +0.5 ns of hold slack, listed in $out/hold_endpoints.txt"
report_unclassified $prefix
puts "timing: $prefix done, reports in $out"
