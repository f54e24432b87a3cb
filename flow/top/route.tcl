# Top routing

source flow/common/kit.tcl
source flow/common/report.tcl
source flow/common/routing.tcl
set level rosario_bie
set out $build_dir/$level

# Read the top with its tree and the partition views
read_kit $level {slow fast}
read_db $out/cts.odb
set ::clock_tree_built 1
read_timing $level func
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Protect the partitions' pins
protect_block_pins rosario_quad
detailed_placement
check_placement -verbose
global_connect

# Route globally
set_routing_layers -signal [join $top_signal_layers -]
foreach {layer adjustment} $top_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
route_global $out

# Repair timing on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_hold $out
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Repair antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect

# Route in detail once timing is nearly met
estimate_parasitics -global_routing
check_route_start
route_detailed $out
check_antennas -report_file $out/reports/route_antenna.txt

# Report on extracted wires and save
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_placement $level $out route given
write_db $out/route.odb
write_def $out/route.def
puts "route: wrote $out/route.odb"
