# Top floorplan

source flow/common/kit.tcl
source flow/common/scan.tcl
set level rosario_bie
set out $build_dir/$level
set netlist $out/synth/$level.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}

# Read the netlist with the partition as a block
read_kit $level slow
read_verilog $netlist
link_design $level
read_timing $level func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set quad_master [[ord::get_db] findMaster rosario_quad]
set quad_w [expr {[$quad_master getWidth] / double($dbu)}]
set quad_h [expr {[$quad_master getHeight] / double($dbu)}]

# Set the outline from the partition, the channels and the spine
set die_w [expr {2 * $die_margin_x + 2 * $quad_w + 2 * $top_channel_vertical + $spine_width}]
set die_h [expr {2 * $die_margin_y + 2 * $quad_h + $top_channel_horizontal}]
initialize_floorplan -site $site -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_w - $die_margin_x}] [expr {$die_h - $die_margin_y}]]
make_kit_tracks
set_routing_layers -signal [join $top_signal_layers -]
figure die_um [format "%.2f x %.2f" $die_w $die_h]
figure aspect [format %.4f [expr {$die_w / $die_h}]]

# Place the partitions two by two with their pins toward the spine
set west_x $die_margin_x
set east_x [expr {$die_w - $die_margin_x - $quad_w}]
set south_y $die_margin_y
set north_y [expr {$die_margin_y + $quad_h + $top_channel_horizontal}]
set corners [dict create u_quad_sw [list $west_x $south_y] u_quad_nw [list $west_x $north_y] \
  u_quad_se [list $east_x $south_y] u_quad_ne [list $east_x $north_y]]
dict for {name orientation} $partition_orientations {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: partition $name not found"
  }
  lassign [dict get $corners $name] x y
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.2f, %.2f) %s" $name $x $y $orientation]
}

# Stand the reference banks against the south and north ends of the spine
# R90 turns the bank's pin edge east, toward the strip that holds the store's logic and the south pins.
set spine_x [expr {$die_margin_x + $quad_w + $top_channel_vertical}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap item [lsort -index 0 $banks] {lindex $item 1}]
if {[llength $banks] != 2} {
  error "floorplan: expected 2 reference banks, found [llength $banks]"
}
set bank_length [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
foreach inst $banks y [list $die_margin_y [expr {$die_h - $die_margin_y - $bank_length}]] {
  $inst setOrient R90
  $inst setLocation [expr {round($spine_x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: bank %s at (%.2f, %.2f) R90" [$inst getName] $spine_x $y]
}

# Keep cells out of the channels and off the bank edges
set keepout [expr {round($bank_keepout * $dbu)}]
foreach inst $banks {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
}
set spine_end [expr {$spine_x + $spine_width}]
set channels [list \
  [list [expr {$spine_x - $top_channel_vertical}] $south_y $spine_x [expr {$die_h - $die_margin_y}]] \
  [list $spine_end $south_y [expr {$spine_end + $top_channel_vertical}] [expr {$die_h - $die_margin_y}]] \
  [list $west_x [expr {$south_y + $quad_h}] [expr {$west_x + $quad_w}] $north_y] \
  [list $east_x [expr {$south_y + $quad_h}] [expr {$east_x + $quad_w}] $north_y]]
foreach channel $channels {
  odb::dbBlockage_create $block {*}[lmap value $channel {expr {round($value * $dbu)}}]
}
cut_rows -halo_width_x $bank_keepout -halo_width_y $bank_keepout

# Trim the rows back to the spine
# The row cutter only knows macros, so rows that run into a channel are rebuilt from their pieces outside it.
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach channel $channels {
    lassign [lmap value $channel {expr {round($value * $dbu)}}] cx0 cy0 cx1 cy1
    if {[$box yMax] <= $cy0 || [$box yMin] >= $cy1} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$x1 <= $cx0 || $x0 >= $cx1} {
        lappend kept $piece
        continue
      }
      if {$x0 < $cx0} {
        lappend kept [list $x0 $cx0]
      }
      if {$x1 > $cx1} {
        lappend kept [list $cx1 $x1]
      }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  set step [$row getSpacing]
  set origin [lindex [$row getOrigin] 0]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set first [expr {$origin + (($x0 - $origin + $step - 1) / $step) * $step}]
    set sites [expr {($x1 - $first) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_[incr index] $row_site $first $y $orient HORIZONTAL $sites $step
    }
  }
}

# Collect ports by name in bus order
proc ports_matching {patterns} {
  set items {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> bus bit
        lappend items [list [lsearch $patterns $pattern] $bus [expr {$bit eq "" ? 0 : $bit}] $name]
        break
      }
    }
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 2 -integer [lsort -index 1 $items]]] {lindex $item 3}]
}

# Place a row of pins along one edge, centred on a point
proc place_pin_row {names layer edge centre pitch} {
  global die_w die_h
  set position [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_w $position] }
      south { set location [list $position 0] }
    }
    set size [expr {$edge eq "south" ? {0.2 1.0} : {1.0 0.2}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# Place the pixel and result pins at the mouths of the horizontal channels
set mouth_y [expr {$south_y + $quad_h + $top_channel_horizontal / 2.0}]
set pixel_pins [ports_matching {pix_valid pix_ready pix_sof pix_mold* pix_data*}]
set result_pins [ports_matching {res_valid res_ready res_last res_data*}]
place_pin_row $pixel_pins Metal3 west $mouth_y $top_pin_pitch_horizontal
place_pin_row $result_pins Metal3 east $mouth_y $top_pin_pitch_horizontal

# Place clock, reset, scan, TAP and APB pins on the south edge, clock at the spine
set south_pins [ports_matching {clk rst_n scan_en scan_in* scan_out* tap_* apb_clk apb_rst_n apb_*}]
set strip_x [expr {$spine_x + [[[lindex $banks 0] getBBox] getDX] / double($dbu) + $bank_keepout + 2.0}]
set south_centre [expr {$strip_x + ([llength $south_pins] - 1) * $top_pin_pitch_vertical / 2.0}]
place_pin_row $south_pins Metal4 south $south_centre $top_pin_pitch_vertical
set unplaced [expr {[llength [$block getBTerms]] - [llength $pixel_pins] - [llength $result_pins] - [llength $south_pins]}]
if {$unplaced} {
  error "floorplan: $unplaced ports belong to no edge"
}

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
# TopMetal1 trunks run the height of the die in the spine and in both vertical channels, and TopMetal2 straps cross everything.
# Each trunk strap is drawn alone, because a repeating set would spill out of the narrow channels. The offset gives its centre line.
set spine_pitch [expr {$spine_width / $spine_trunk_straps}]
set trunk_straps {}
foreach channel_x [list [expr {$spine_x - $top_channel_vertical}] $spine_end] {
  set left [expr {$channel_x + ($top_channel_vertical - 2 * $channel_trunk_width - $trunk_spacing) / 2.0}]
  lappend trunk_straps VDD $left $channel_trunk_width VSS [expr {$left + $channel_trunk_width + $trunk_spacing}] $channel_trunk_width
}
for {set strap 0} {$strap < $spine_trunk_straps} {incr strap} {
  set left [expr {$spine_x + $strap * $spine_pitch + ($spine_pitch / 2.0 - $spine_trunk_width) / 2.0}]
  lappend trunk_straps VDD $left $spine_trunk_width VSS [expr {$left + $spine_pitch / 2.0}] $spine_trunk_width
}
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach {net left width} $trunk_straps {
  add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $width -pitch $die_w \
    -offset [snap [expr {$left + $width / 2.0 - $die_margin_x}]] -extend_to_boundary
}
add_pdn_stripe -grid core -layer TopMetal2 -width $top_tm2_width -pitch $top_tm2_pitch -offset [snap [expr {$top_tm2_pitch / 4.0}]]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
define_pdn_grid -name partitions -macro -cells rosario_quad -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
define_pdn_grid -name reference_banks -macro -cells $bank_master -voltage_domains CORE
add_pdn_connect -grid reference_banks -layers {Metal4 TopMetal1}
pdngen

# Make the taps, one per rail at each end of each trunk
# The grid builder keeps its straps whole only as pins, so its own pins are replaced by these.
set trunks [list west [expr {$spine_x - $top_channel_vertical}] $spine_x spine $spine_x $spine_end \
  east $spine_end [expr {$spine_end + $top_channel_vertical}]]
set die_top [expr {round($die_h * $dbu)}]
set tap_depth [expr {round(5.0 * $dbu)}]
set tech_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set bterm [$block findBTerm $rail]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $rail]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSpecial
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set taps 0
  foreach {trunk low high} $trunks {
    foreach {edge y_low y_high} [list south 0 $tap_depth north [expr {$die_top - $tap_depth}] $die_top] {
      set boxes {}
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
            continue
          }
          if {[$wire xMin] >= round($low * $dbu) && [$wire xMax] <= round($high * $dbu) \
              && [$wire yMin] <= $y_low && [$wire yMax] >= $y_high} {
            lappend boxes [list [$wire xMin] $y_low [$wire xMax] $y_high]
          }
        }
      }
      if {![llength $boxes]} {
        error "floorplan: no $rail trunk reaches the $edge edge in the $trunk trunk"
      }
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin $tech_layer {*}$box
      }
      $bpin setPlacementStatus FIRM
      incr taps
    }
  }
  figure taps_$rail $taps
}

# Report and save
report_design_area
file mkdir $out
write_db $out/floorplan.odb
write_def $out/floorplan.def
puts "floorplan: wrote $out/floorplan.odb"
