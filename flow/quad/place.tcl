# Partition placement

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/common/spares.tcl
source flow/common/bank_reads.tcl
set level rosario_quad
set out $build_dir/$level

# Read the floorplan
read_kit $level slow
read_db $out/floorplan.odb
read_timing $level flow
set_dont_use $dont_use_cells

# Place globally, timing-driven where the placer accepts it
place_global $place_density

# Stitch the chains by location
stitch_partition $out/scan_chains.txt

# Buffer the ports and repair slew and load
# scan_en is free in the flow mode, so it gets a port buffer here and repair builds its tree from that buffer.
buffer_ports
buffer_port_alone scan_en $scan_enable_buffer
remove_bank_read_buffers
estimate_parasitics -placement
repair_design {*}$::design_repair_margins
keep_bank_reads_direct
check_scan_enable $kit_max_fanout

# Add the spare cells off the chains, then legalize and fix them
add_spare_cells {*}$quad_spare_grid

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
fix_spare_cells
global_connect

# Report and save
report_placement $level $out
save_stage $out place
