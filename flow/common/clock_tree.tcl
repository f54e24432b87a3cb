# Clock tree steps

source [file dirname [info script]]/bank_reads.tcl

# Build the tree on every clock and check the banks' clock slew
proc build_clock_tree {out max_skew} {
  global cts_root_buffer cts_buffers cts_cluster_size cts_cluster_diameter cts_buffer_distance cts_max_slew
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers [dict get $cts_buffer_distance $::level] \
    -max_slew $cts_max_slew -max_skew $max_skew
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  schedule_bank_clocks [dict get $::bank_clock_advance $::level]
  report_clock_tree $out cts
  check_bank_clock_slew
}

# Repair setup, then hold, against the built tree
# The constraints are read again first, so that the port budgets follow the tree.
proc repair_after_tree {level out} {
  global hold_margin bank_hold_margin
  set ::clock_tree_built 1
  read_timing $level flow
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_design {*}$::design_repair_margins
  repair_timing -setup
  repair_hold $out $hold_margin $bank_hold_margin
}
