# Partition clock tree

source flow/common/kit.tcl
source flow/common/report.tcl
source flow/common/clock_tree.tcl
set level rosario_quad
set out $build_dir/$level

# Read the placed partition at the slow and fast corners
read_kit $level {slow fast}
read_db $out/place.odb
read_timing $level flow
set_dont_use $dont_use_cells

# Build the tree
build_clock_tree $out $quad_max_skew

# Repair timing against the tree
repair_after_tree $level $out

# Legalize
legalize

# Report and save
report_placement $level $out cts
save_stage $out cts
