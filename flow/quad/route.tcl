# Partition routing

source flow/common/kit.tcl
source flow/common/report.tcl
source flow/common/routing.tcl
set level rosario_quad
set out $build_dir/$level

# Read the partition with its tree
read_kit $level {slow fast}
read_db $out/cts.odb
set ::clock_tree_built 1
read_timing $level flow
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Route globally, off Metal5 over the banks
set_signal_layers $quad_signal_layers $quad_route_adjustments
close_over_banks
route_global $out

# Repair timing and antennas on the global routes
repair_global_routes $out
repair_antenna_faults

# Route in detail
route_detailed $out

# Report on extracted wires and save
save_routed $level $out
