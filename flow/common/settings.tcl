# Flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_lef $platform_dir/lef/$bank_master.lef
set site CoreSite
set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform_dir/lib/${bank_master}_slow_1p08V_125C.lib] \
  typ  [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform_dir/lib/${bank_master}_typ_1p20V_25C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform_dir/lib/${bank_master}_fast_1p32V_m55C.lib]]
# The kit's extraction rules are nominal, and sign-off scales the wire capacitance by these factors at each corner.
set corner_cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]

# Part
# The 125 MHz part runs the core clock at 8 ns. The 133 MHz speed grade (GRADE 133) runs the same RTL, outline, floorplan,
# pins and test at 7.5 ns, and adds the bank clock schedule below. The constraints read the same period from CORE_PERIOD.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 8.0}]
if {!(($grade eq "" && $core_period == 8.0) || ($grade eq "133" && $core_period == 7.5))} {
  error "the part must be the 125 MHz one (no GRADE, CORE_PERIOD 8.0) or the 133 MHz grade (GRADE 133, CORE_PERIOD 7.5),\
    not GRADE '$grade' with CORE_PERIOD $core_period"
}

# Build folders
set build_dir build
foreach name {BUILD_DIR BUILD} {
  if {[info exists ::env($name)]} {
    set build_dir $::env($name)
    break
  }
}
set quad_views $build_dir/rosario_quad/views

# Cells the flow must not add
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_antennanp}

# Scan
set scan_chains 8
set scan_length_tolerance 0.01
set scan_twins [dict create \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
# The TAP stays off the chains, so its instance path is excluded from the swap
set scan_exclude {(^|[./])u_tap[./]}
# A synchronizer's first stage must never end a chain
set sync_first_stage {stage1}

# Partition outline
# The banks and the cells as placed fill 63% of the core.
set quad_width 1356.00
set quad_height 1194.48
set quad_utilization 63.0
set quad_signal_layers {Metal2 Metal5}
set quad_pin_layer Metal3
set quad_pin_pitch 0.84
set quad_group_gap 4.2
set bank_keepout 5.0
set bank_side_strip 60.0
set bank_side_density 50.0
# The pin channel carries every net of two banks out to the logic on Metal3 and Metal5, and at 60.48 um it overflowed.
set bank_pin_channel 90.72
set bank_pair_gap 11.34
# A strip along the east pin edge held to a lower density; 0 leaves none, as in the 125 MHz part
set pin_edge_strip 0
set pin_edge_density 50.0
if {$grade eq "133"} {
  set pin_edge_strip 20.0
}

# Partition grid
set quad_tm1_width 6.0
set quad_tm1_pitch 50.4
set quad_m5_width 2.8
set quad_m5_pitch 22.68

# Top outline
# The margins land the core on the site and row grid.
set die_margin_x 20.16
set die_margin_y 18.90
set top_channel_vertical 24.96
set top_channel_horizontal 22.68
set spine_width 455.52
set top_utilization 62.0
set top_aspect [expr {4.0 / 3.0}]
set top_signal_layers {Metal2 TopMetal1}
set top_pin_pitch_horizontal 0.84
set top_pin_pitch_vertical 0.96
set channel_limit 25.0
set partition_orientations [dict create u_quad_sw R0 u_quad_nw MX u_quad_se MY u_quad_ne R180]

# Top grid
set top_tm2_width 10.0
set top_tm2_pitch 75.6
set spine_trunk_straps 7
set spine_trunk_width 10.0
set channel_trunk_width 7.0
set trunk_spacing 4.0

# Utilization tolerance at placement, in points
set utilization_tolerance 3.0

# Placement
set place_density 0.70
# Routing demand that placement aims at, as a share of capacity, where it is driven by routability too (0: by timing alone)
# The grade's partition netlist, synthesized at 7.5 ns and placed by timing alone, left 6 gcell edges one track over
# capacity at global route, each under a TopMetal1 supply strap, whose via stacks down to the Metal1 rails take vertical
# tracks, in the logic east of the banks. Placement meets its routes there, and the tree's wires and the repairs then add
# demand, so the grade's partition is placed to leave a fifth of the capacity for them: at 0.9 one edge and at 0.85 two were
# still over, and at 0.8 none.
set place_routability_aim [dict create rosario_quad 0 rosario_bie 0]
if {$grade eq "133"} {
  dict set place_routability_aim rosario_quad 0.8
}
set scan_enable_buffer sg13g2_buf_4
# The top's kept input port buffers: empty keeps them where and as buffer_ports made them, as in the 125 MHz part; a cell
# name puts each at its port as that cell (flow/common/report.tcl, drive_from_port)
set port_buffer_drive ""
if {$grade eq "133"} {
  set port_buffer_drive sg13g2_buf_8
}

# The kit's fanout limit, which holds on clock nets too
set kit_max_fanout 8

# Spare cells
# Each group holds gates for a small logic fix, two flops and a clock gate, with tie cells that the fix can reuse.
set spare_group {
  inv sg13g2_inv_2 2
  buf sg13g2_buf_4 1
  nand sg13g2_nand2_2 2
  nor sg13g2_nor2_2 2
  mux sg13g2_mux2_2 1
  flop sg13g2_sdfrbpq_1 2
  gate sg13g2_slgcp_1 1
}
set quad_spare_grid {3 3}
set top_spare_grid {2 4}

# Clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size $kit_max_fanout
# Keep each leaf cluster within 100 um. Unbounded, the tree builder put the top's two reference banks,
# 1,627 um apart, on one leaf, and their clock pins saw 0.33 ns of slew.
set cts_cluster_diameter 100
# Buffers on the trunk every 250 um at the top and every 400 um in the partition. At 100 um the partition's tree took
# 3.03 ns of insertion at the slow corner, and the top's flat insertion reached 5.22 ns. At 250 um the partition's tree
# was 14 levels deep with 43 single-fanout stages. At 400 um it is 10 levels deep with 28, 0.30 ns shorter, and skew
# stays within the partition's 0.25 ns. At 600 um its skew reached 0.31 ns. The floorplan notes give the figures.
set cts_buffer_distance [dict create rosario_quad 400 rosario_bie 250]
set cts_max_slew 0.25
set quad_max_skew 0.25
set top_max_skew 0.30
set bank_clock_slew 0.15

# Bank reads
# The 133 MHz grade keeps each bank data output net direct to its capture register, and feeds each bank's leaf clock
# buffer one level higher in the tree than the tree builder put it (flow/common/bank_reads.tcl, and the clock schedule
# in the floorplan notes). The 125 MHz part keeps the tree and the repairs as built.
set bank_read_direct 0
set bank_clock_advance [dict create rosario_quad 0 rosario_bie 0]
if {$grade eq "133"} {
  set bank_read_direct 1
  set bank_clock_advance [dict create rosario_quad 1 rosario_bie 1]
}

# Slew and load repair keeps a margin below the limits: without it a 1.9 mm top net driven by a buf_2 read 2.72 ns of slew
# at sign-off against a 2.51 ns limit, since sign-off's wires are heavier than the flow's estimate.
set design_repair_margins {-slew_margin 20 -cap_margin 10}

# Timing repair after the tree and on the global routes
# Hold into the banks is over 1 ns at the slow corner, and their data pins keep a margin for the gap between estimated and
# extracted wires. Elsewhere the margin lies just under 0, which stops the repair from padding paths that meet hold,
# and the repair on the routed wires mends what is left.
set hold_margin -0.001
set bank_hold_margin 0.10
set hold_buffer_limit 2.0

# Timing repair on the routed wires
# The flow's extraction is sign-off's, and the banks' data pins, where sign-off found hold misses, keep a small margin.
set eco_bank_hold_margin 0.02
# The ECO leaves as margin the slack that the block's metal fill takes (doc/floorplan.rst, section Fill), as measured
# on release 1.3's layouts with the fill tied to ground for setup, and for hold also with the fill on the clock nets
# only (run r36). The setup target is the level's largest loss of setup slack, rounded up to 10 ps. The hold target is
# the margin above raised by the largest loss of hold slack at any endpoint whose slack without the fill is under
# 0.2 ns, by level and flat, the band that the repair pads. Endpoints further from 0 lose more, since their paths are
# longer, and a target raised by that loss made the 125 MHz top's hold cells 2.44% of its cell area in release 1.2, over
# the 2% limit.
if {$grade eq "133"} {
  set eco_fill_setup_loss [dict create rosario_quad 0.50 rosario_bie 0.29]
  set eco_fill_hold_loss [dict create rosario_quad 0.027 rosario_bie 0.017]
} else {
  set eco_fill_setup_loss [dict create rosario_quad 0.19 rosario_bie 0.39]
  set eco_fill_hold_loss [dict create rosario_quad 0.023 rosario_bie 0.015]
}
# The grade's ECO also gives the driver of a net still inside the slew margin the next stronger buffer (flow/common/routing.tcl)
set eco_upsize_slew_drivers [expr {$grade eq "133"}]

# Routing
# Metal2 carries the pin access of every row, so it gives up the most capacity in the partition.
# The top takes no adjustment, because the spine needs every vertical track of Metal2 to carry the partitions' buses.
set quad_route_adjustments {Metal2 0.2 Metal3 0.1 Metal4 0.1 Metal5 0.1}
set top_route_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
# Whether global routing weights nets by their slack. In the grade's partition the weighted routes left one gcell edge
# one track over capacity in each of three placements, each time in another spot; routed without the weights, none was
# over, and the repair on the global routes then mends the timing.
set global_route_by_slack [dict create rosario_quad 1 rosario_bie 1]
if {$grade eq "133"} {
  dict set global_route_by_slack rosario_quad 0
}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
# Detailed routing starts only within this much of the setup target, about 2% of the period
set route_start_slack -0.15
set extraction_rules $platform_dir/rcx_patterns.rules

# Final database
# Decap cells break the kit's rule M1.b, so the rows are filled with plain fill cells only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
