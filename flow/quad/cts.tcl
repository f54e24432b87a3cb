# Partition clock tree

source flow/common/kit.tcl
source flow/common/report.tcl
set level rosario_quad
set out $build_dir/$level

# Read the placed partition at the slow and fast corners
read_kit $level {slow fast}
read_db $out/place.odb
read_timing $level func
set_dont_use $dont_use_cells

# Build the tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
  -max_slew $cts_max_slew -max_skew $quad_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $out cts
check_bank_clock_slew

# Read the constraints again so that the port budgets follow the tree
set ::clock_tree_built 1
read_timing $level func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold
repair_design
repair_timing -setup
repair_hold $out

# Legalize
detailed_placement
check_placement -verbose
global_connect

# Report and save
report_placement $level $out cts
write_db $out/cts.odb
write_def $out/cts.def
puts "cts: wrote $out/cts.odb"
