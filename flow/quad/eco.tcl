# Partition timing ECO

source flow/common/kit.tcl
source flow/common/report.tcl
source flow/common/routing.tcl
set level rosario_quad
set out $build_dir/$level

# Read the routed partition
read_kit $level {slow fast}
# A later round starts from the ECO's own database
set input route
if {[info exists ::env(ECO_INPUT)]} {
  set input $::env(ECO_INPUT)
}
read_db $out/$input.odb
set ::clock_tree_built 1
read_timing $level flow
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_signal_layers $quad_signal_layers $quad_route_adjustments
close_over_banks

# Time the routed wires at each corner
extract_corners $out/spef/$input
figure routed_wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]
figure routed_hold_ns [sta::format_time [sta::worst_slack_cmd min] 3]

# Repair and route the changes
repair_routed $out

# Save, then report on extracted wires
save_stage $out eco
extract_corners $out/spef/eco
set misses [routed_misses]
figure eco_misses $misses
set channel [open $out/eco_misses.txt w]
puts $channel $misses
close $channel
report_placement $level $out eco given
