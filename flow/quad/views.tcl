# Partition views

source flow/common/kit.tcl
set level rosario_quad
set out $build_dir/$level
file mkdir $quad_views

# Write one mode's constraints as a plain SDC, in a session of its own
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  read_kit $level slow
  read_db $out/final.odb
  set ::clock_tree_built 1
  read_timing $level $mode
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $quad_views/${level}_$mode.sdc
  puts "views: wrote $quad_views/${level}_$mode.sdc"
  exit
}
set corner $::env(CORNER)

# Read the final partition at one corner
# The constraints are read without port drivers, because a driving cell on the clock port would be counted into every arc.
read_kit $level $corner
read_db $out/final.odb
set ::clock_tree_built 1
read_timing $level func 0
set_propagated_clock [all_clocks]
extract_corners $out/spef/views

# Write the views
write_timing_model -library_name ${level}_$corner -cell_name $level $quad_views/${level}_$corner.lib
puts "views: wrote $quad_views/${level}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $quad_views/$level.lef
  puts "views: wrote $quad_views/$level.lef"
}
