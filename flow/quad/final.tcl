# Partition final database

source flow/common/kit.tcl
source flow/common/report.tcl
set level rosario_quad
set out $build_dir/$level

# Read the partition after the ECO
read_kit $level {slow fast}
read_db $out/eco.odb
set ::clock_tree_built 1
read_timing $level func
set_propagated_clock [all_clocks]

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the netlist
check_undriven_inputs
check_scan_enable $kit_max_fanout

# Save the database, the DEF and the netlist
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
puts "final: wrote $out/final.odb"

# Report on extracted wires
extract_corners $out/spef/final
report_placement $level $out final given
report_clock_tree $out final
