# Top placement

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/common/spares.tcl
source flow/common/bank_reads.tcl
set level rosario_bie
set out $build_dir/$level

# Read the floorplan with the placed partition's views
read_kit $level slow
read_db $out/floorplan.odb
read_timing $level flow
set_dont_use $dont_use_cells

# Place globally, timing-driven where the placer accepts it
place_global $place_density

# Stitch the chains through the partitions, then through the spine
stitch_top $out/scan_chains.txt {u_quad_sw u_quad_nw u_quad_ne u_quad_se}

# Buffer the ports and repair slew and load
# scan_en is free in the flow mode, so it gets a port buffer here and repair builds its tree from that buffer.
buffer_ports
buffer_port_alone scan_en $scan_enable_buffer

# Keep the input port buffers
# The pixel ports lie 1.4 mm from their logic in the spine, and setup repair after the tree folded the buffers of pix_sof
# and pix_valid into the logic, which left the ports loaded by gates.
keep_port_buffers

# Keep the reference banks' data nets direct before the load repair
# In release 1.1 the load repair put a buf_1 on three data nets of 3 to 5 fF, which the bank drives alone, so the
# nets are marked do-not-touch first.
remove_bank_read_buffers
keep_bank_reads_direct
estimate_parasitics -placement
repair_design {*}$::design_repair_margins
check_scan_enable $kit_max_fanout

# Add the spare cells off the chains, then legalize and fix them
add_spare_cells {*}$top_spare_grid

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
fix_spare_cells
global_connect

# Report and save
report_placement $level $out
save_stage $out place
