# Partition floorplan

source flow/common/kit.tcl
source flow/common/scan.tcl
set level rosario_quad
set out $build_dir/$level
set netlist $out/synth/$level.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}

# Read the netlist
read_kit $level slow
read_verilog $netlist
link_design $level
read_timing $level func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set the outline
initialize_floorplan -site $site -die_area [list 0 0 $quad_width $quad_height] -core_area [list 0 0 $quad_width $quad_height]
make_kit_tracks
set_routing_layers -signal [join $quad_signal_layers -]

# Find the banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap item [lsort -index 0 $banks] {lindex $item 1}]
if {[llength $banks] != 4} {
  error "floorplan: expected 4 banks, found [llength $banks]"
}

# Stack the banks along the west edge as two facing pairs
# The lower bank of a pair is mirrored, so both banks of a pair have their pins on the channel between them.
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set top_edge $quad_height
foreach {lower upper} $banks {
  set upper_y [expr {$top_edge - $bank_height}]
  set lower_y [expr {$upper_y - $bank_pin_channel - $bank_height}]
  foreach {inst y orientation} [list $upper $upper_y R0 $lower $lower_y MX] {
    $inst setOrient $orientation
    $inst setLocation 0 [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: bank %s at (0, %.2f) %s" [$inst getName] $y $orientation]
  }
  set top_edge [expr {$lower_y - $bank_pair_gap}]
}

# Keep cells off the bank edges
cut_rows -halo_width_x $bank_keepout -halo_width_y $bank_keepout
set keepout [expr {round($bank_keepout * $dbu)}]
foreach inst $banks {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max(0, [$box xMin] - $keepout)}] [expr {max(0, [$box yMin] - $keepout)}] \
    [expr {[$box xMax] + $keepout}] [expr {min(round($quad_height * $dbu), [$box yMax] + $keepout)}]
}

# Thin out cells beside the bank column
# The read buses leave the pin channels and turn along the column's east side, where global
# routing overflowed by a few tracks, so cells there are held to a lower density.
set column_east 0
set column_south [expr {round($quad_height * $dbu)}]
foreach inst $banks {
  set box [$inst getBBox]
  set column_east [expr {max($column_east, [$box xMax] + $keepout)}]
  set column_south [expr {min($column_south, [$box yMin] - $keepout)}]
}
set strip [odb::dbBlockage_create $block $column_east $column_south \
  [expr {$column_east + round($bank_side_strip * $dbu)}] [expr {round($quad_height * $dbu)}]]
$strip setMaxDensity $bank_side_density

# Thin out cells along the pin edge, where the part's settings ask
# In the 133 MHz grade one gcell edge in the last column before the east pins stayed one track over capacity, among
# the port buffers of the write port's buses, so cells there are held to a lower density.
if {$pin_edge_strip > 0} {
  set pin_strip [odb::dbBlockage_create $block [expr {round(($quad_width - $pin_edge_strip) * $dbu)}] 0 \
    [expr {round($quad_width * $dbu)}] [expr {round($quad_height * $dbu)}]]
  $pin_strip setMaxDensity $pin_edge_density
}

# Place the pins on the east edge, grouped by bus from the north end
# The north end of the east edge lies toward the die centre in every orientation that the top uses. The scan pins come
# first, so that the chains pass from SW to NW and from NE to SE across the horizontal channels.
set groups {scan_ prj_ cof_ edg_out_ edg_in_ seq_ clk rst_n ref_ run_ wr_ bist_ cfg_}
set placed {}
set pin_y [expr {floor(($quad_height - 2.0) / 0.42) * 0.42}]
foreach group $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match ${group}* $name] && $name ni $placed} {
      regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> bus bit
      lappend names [list $bus [expr {$bit eq "" ? 0 : $bit}] $name]
    }
  }
  foreach item [lsort -index 1 -integer [lsort -index 0 $names]] {
    set name [lindex $item 2]
    place_pin -pin_name $name -layer $quad_pin_layer -location [list $quad_width $pin_y] -pin_size {1.0 0.2} -force_to_die_boundary
    lappend placed $name
    set pin_y [expr {$pin_y - $quad_pin_pitch}]
  }
  set pin_y [expr {$pin_y - $quad_group_gap}]
}
set missing [expr {[llength [$block getBTerms]] - [llength $placed]}]
if {$missing} {
  error "floorplan: $missing pins belong to no group"
}
figure pins [llength $placed]
figure pin_span_um [format %.1f [expr {$quad_height - $pin_y}]]

# Swap the flops for scan flops
figure scan_flops [scan_swap]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid
# Metal5 straps cross the banks' upright Metal4 supply pins, and the TopMetal1 straps become the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $quad_tm1_width -pitch $quad_tm1_pitch -offset [expr {$quad_tm1_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width $quad_m5_width -pitch $quad_m5_pitch -offset [expr {$quad_m5_pitch / 4}]
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
pdngen

# Report and save
report_design_area
figure die_um [format "%.2f x %.2f" $quad_width $quad_height]
file mkdir $out
write_db $out/floorplan.odb
write_def $out/floorplan.def
puts "floorplan: wrote $out/floorplan.odb"
