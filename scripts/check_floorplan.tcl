# Floorplan and scan check

set check_stage place
set check_prefix floorplan
source scripts/check_common.tcl


proc overlaps {box zone} {
  lassign $zone x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
}
judge unplaced_cells $unplaced [expr {$unplaced == 0}] "every cell placed"
set banks [lmap inst $macros {expr {[[$inst getMaster] getName] eq $bank_master ? $inst : [continue]}}]
set bank_area [expr {[llength $banks] * [um [[[lindex $banks 0] getMaster] getWidth]] * [um [[[lindex $banks 0] getMaster] getHeight]]}]

# Check the outline and utilization
if {$level eq "rosario_quad"} {
  judge outline_um [format "%.2fx%.2f" [um [$die dx]] [um [$die dy]]] \
    [expr {abs([um [$die dx]] - $quad_width) < 0.01 && abs([um [$die dy]] - $quad_height) < 0.01}] "$quad_width x $quad_height"
  judge banks [llength $banks] [expr {[llength $banks] == 4}] 4
  set region_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $bank_area) / $region_area}]
  set target $quad_utilization
} else {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  judge aspect [format %.4f $aspect] [expr {abs($aspect / $top_aspect - 1.0) <= 0.01}] "4:3 within 1%"
  judge margin_x_um [format %.2f [um [expr {[$core xMin] - [$die xMin]}]]] [expr {abs([um [expr {[$core xMin] - [$die xMin]}]] - 20.0) <= 2.0}] "about 20"
  judge margin_y_um [format %.2f [um [expr {[$core yMin] - [$die yMin]}]]] [expr {abs([um [expr {[$core yMin] - [$die yMin]}]] - 20.0) <= 2.0}] "about 20"
  judge reference_banks [llength $banks] [expr {[llength $banks] == 2}] 2
  set partitions {}
  foreach name [dict keys $partition_orientations] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "check: partition $name missing"
      exit 1
    }
    dict set partitions $name [$inst getBBox]
  }
  set spine_low [[dict get $partitions u_quad_sw] xMax]
  set spine_high [[dict get $partitions u_quad_se] xMin]
  set spine_x [expr {[um $spine_low] + $top_channel_vertical}]
  set spine_area [expr {$spine_width * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $bank_area) / $spine_area}]
  set target $top_utilization
}
judge utilization_pct [format %.1f $utilization] [expr {abs($utilization - $target) <= $utilization_tolerance}] "$target +- $utilization_tolerance"

# Check the bank keep-outs and orientations
set keepout [expr {round($bank_keepout * $dbu)}]
set intrusions 0
foreach bank $banks {
  set box [$bank getBBox]
  set zone [list [expr {[$box xMin] - $keepout + 1}] [expr {[$box yMin] - $keepout + 1}] [expr {[$box xMax] + $keepout - 1}] [expr {[$box yMax] + $keepout - 1}]]
  foreach cell $cells {
    if {[overlaps [$cell getBBox] $zone]} {
      incr intrusions
    }
  }
}
judge keepout_intrusions $intrusions [expr {$intrusions == 0}] "none within $bank_keepout um of a bank"

if {$level eq "rosario_quad"} {
  set column [lsort -integer -index 1 [lmap bank $banks {list $bank [[$bank getBBox] yMin]}]]
  set orientations [lmap item $column {[lindex $item 0] getOrient}]
  judge bank_orientations $orientations [expr {$orientations eq {MX R0 MX R0}}] "MX R0 MX R0 from the south"
  set west [lsort -unique [lmap bank $banks {[$bank getBBox] xMin}]]
  judge bank_column_x_um [um [lindex $west 0]] [expr {[llength $west] == 1 && [lindex $west 0] == [$core xMin]}] "west core edge"
  foreach {lower upper} [lmap item $column {lindex $item 0}] {
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    judge "pin_channel [$lower getName]" [format %.2f $gap] [expr {abs($gap - $bank_pin_channel) < 0.01}] $bank_pin_channel
  }
} else {
  foreach bank $banks {
    set box [$bank getBBox]
    set at_end [expr {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]}]
    judge "orientation [$bank getName]" [$bank getOrient] [expr {[$bank getOrient] in {R90 R270} && $at_end && [$box xMin] >= $spine_low && [$box xMax] <= $spine_high}] "turned, against a spine end"
  }
  dict for {name orientation} $partition_orientations {
    set inst [$block findInst $name]
    judge "orientation $name" [$inst getOrient] [expr {[$inst getOrient] eq $orientation}] $orientation
  }

  # Check the channel widths
  set channels [dict create \
    west [expr {$spine_x - [um $spine_low]}] \
    east [expr {[um $spine_high] - $spine_x - $spine_width}] \
    west_horizontal [um [expr {[[dict get $partitions u_quad_nw] yMin] - [[dict get $partitions u_quad_sw] yMax]}]] \
    east_horizontal [um [expr {[[dict get $partitions u_quad_ne] yMin] - [[dict get $partitions u_quad_se] yMax]}]]]
  dict for {name width} $channels {
    judge "channel_${name}_um" [format %.2f $width] [expr {$width > 0 && $width <= $channel_limit}] "at most $channel_limit"
  }
  set stray 0
  foreach cell $cells {
    set box [$cell getBBox]
    if {[$box xMin] < round($spine_x * $dbu) || [$box xMax] > round(($spine_x + $spine_width) * $dbu)} {
      incr stray
    }
  }
  judge cells_outside_spine $stray [expr {$stray == 0}] "channels plain"
}

# Check the pin sides
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {[$box xMax] >= [$die xMax] ? "east" : [$box xMin] <= [$die xMin] ? "west" : [$box yMin] <= [$die yMin] ? "south" : "north"}]
  if {$level eq "rosario_quad"} {
    set expected east
  } elseif {[string match pix_* $name]} {
    set expected west
  } elseif {[string match res_* $name]} {
    set expected east
  } else {
    set expected south
  }
  if {$side ne $expected} {
    lappend wrong "$name $side"
  }
  if {$level eq "rosario_bie" && $name in {clk rst_n} && ($x < round($spine_x * $dbu) || $x > round(($spine_x + $spine_width) * $dbu))} {
    lappend wrong "$name off the spine"
  }
  if {$level eq "rosario_bie" && $expected in {west east}} {
    set mouth [expr {([[dict get $partitions u_quad_sw] yMax] + [[dict get $partitions u_quad_nw] yMin]) / 2.0}]
    if {abs($y - $mouth) > 100 * $dbu} {
      lappend wrong "$name [format %.0f [um [expr {$y - $mouth}]]] um from the channel mouth"
    }
  }
}
judge pins_off_side [llength $wrong] [expr {![llength $wrong]}] "every pin on its edge"
foreach item [lrange $wrong 0 9] {
  puts "check:   $item"
}

# Check the routing layers and supply pins
set signal_layers [expr {$level eq "rosario_quad" ? $quad_signal_layers : $top_signal_layers}]
set tech [ord::get_db_tech]
set low [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set high [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
judge routing_layers "[$block getMinRoutingLayer]-[$block getMaxRoutingLayer]" \
  [expr {[$block getMinRoutingLayer] == $low && [$block getMaxRoutingLayer] == $high}] [join $signal_layers -]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $high} {
        incr high_pins
      }
    }
  }
}
judge signal_pins_above_top_layer $high_pins [expr {$high_pins == 0}] 0
foreach rail {VDD VSS} {
  set bterm [$block findBTerm $rail]
  set layers {}
  set count 0
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      incr count
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$level eq "rosario_quad"} {
    judge supply_pins_$rail $layers [expr {"TopMetal1" in $layers}] "on TopMetal1"
  } else {
    judge taps_$rail $count [expr {$count == 6 && $layers eq "TopMetal1"}] "6 on TopMetal1"
  }
}

# Trace the scan chains
# A chain runs from scan_in[i] through SCD pins and lockup latches, and through the partitions at the top, to scan_out[i].
set twins [dict values $scan_twins]
set partition_lengths {}
if {$level eq "rosario_bie"} {
  set chain_file $build_dir/rosario_quad/scan_chains.txt
  if {![file readable $chain_file]} {
    puts "check: can't read the partition's chains in $chain_file"
    exit 1
  }
  set handle [open $chain_file]
  while {[gets $handle line] >= 0} {
    dict set partition_lengths [lindex $line 0] [lindex $line 1]
  }
  close $handle
}
# Find the scan elements that a net reaches, through buffers
proc scan_successors {net chain {depth 0}} {
  global twins lockup_master
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master in $twins && $pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {$master eq $lockup_master && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {$master eq "rosario_quad" && $pin eq "scan_in\[$chain\]"} {
      lappend found [list partition $inst]
    } elseif {[string match sg13g2_buf_* $master] && $depth < 32} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_successors $out $chain [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Find whether a net reaches a port, through buffers
proc reaches_port {net name {depth 0}} {
  if {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] $name] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && $depth < 32} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && [reaches_port $out $name [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    judge "chain $chain" missing 0 "scan_in\[$chain\] wired"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set last_root ""
  set fault ""
  for {set step 0} {$step < 1000000} {incr step} {
    if {$last ne "" && [reaches_port $net "scan_out\[$chain\]"]} {
      break
    }
    set next [scan_successors $net $chain]
    if {[llength $next] != 1} {
      set fault "[llength $next] successors on net [$net getName]"
      break
    }
    lassign [lindex $next 0] kind inst
    switch $kind {
      flop {
        incr length
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {$last_root ne "" && $root ne $last_root && [lindex $last 0] ne "latch"} {
          set fault "clock change without a lockup latch at [$inst getName]"
          break
        }
        set last_root $root
        set net [[$inst findITerm Q] getNet]
      }
      latch {
        set net [[$inst findITerm Q] getNet]
      }
      partition {
        incr length [dict get $partition_lengths $chain]
        set last_root ""
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      }
    }
    set last [list $kind $inst]
    if {$net eq "NULL"} {
      set fault "open after [$inst getName]"
      break
    }
  }
  if {$fault ne ""} {
    judge "chain $chain" broken 0 $fault
    continue
  }
  lappend lengths $length
  lassign $last kind inst
  if {$level eq "rosario_quad"} {
    judge "chain $chain" $length [expr {$kind eq "latch"}] "ends on a lockup latch"
  } else {
    lassign [port_centre "scan_out\[$chain\]"] px py
    lassign [inst_centre $inst] x y
    set distance [um [expr {abs($x - $px) + abs($y - $py)}]]
    judge "chain $chain" $length [expr {$kind eq "flop" && ![regexp $sync_first_stage [$inst getName]] && $distance <= 250}] \
      [format "ends on a flop %.0f um from its pin" $distance]
  }
}
judge scan_chains [llength $lengths] [expr {[llength $lengths] == $scan_chains}] $scan_chains
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  judge chain_spread_pct [format %.2f $spread] [expr {$spread <= 100.0 * $scan_length_tolerance}] "at most [expr {100.0 * $scan_length_tolerance}]"
}

if {$misses} {
  puts "check: $level FAILED with $misses misses"
  exit 1
}
puts "check: $level passed"
