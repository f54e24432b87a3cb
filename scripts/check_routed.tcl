# Routed layout check

set check_stage final
set check_prefix check
source scripts/check_common.tcl
set scan_wire_limit 5.0

# Take a limit, or a tighter one from CHECK_LIMITS
# CHECK_LIMITS holds pairs such as hold_cell_pct=0.5. It can only tighten a limit, so that a miss can be shown on a good layout.
proc limit {name value} {
  if {[info exists ::env(CHECK_LIMITS)]} {
    foreach pair $::env(CHECK_LIMITS) {
      lassign [split $pair =] key tighter
      if {$key eq $name && [string is double -strict $tighter] && $tighter < $value} {
        puts "check: $name limit tightened from $value to $tighter"
        return $tighter
      }
    }
  }
  return $value
}

# Sum the cells, fill left out
# Hold repair also turns port buffers into delay cells under their old names, so every delay cell counts as a hold cell.
set cells {}
set cell_area 0.0
set bank_area 0.0
set hold_named 0
set hold_delay 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    if {[$master getName] eq $bank_master} {
      set bank_area [expr {$bank_area + $area}]
    }
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_named
  } elseif {[string match sg13g2_dlygate* [$master getName]]} {
    incr hold_delay
  } else {
    continue
  }
  set hold_area [expr {$hold_area + $area}]
}
if {![llength $cells]} {
  puts "check: $database holds no standard cells"
  exit 1
}

# Check the hold cells' share
set hold_limit [limit hold_cell_pct $hold_buffer_limit]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
judge hold_cell_pct [format %.2f $hold_share] [expr {$hold_share < $hold_limit}] "under $hold_limit"
puts [format "check:   %d hold buffers and %d other delay cells, %.0f of %.0f um2" $hold_named $hold_delay $hold_area $cell_area]

# Tell whether an input pin takes scan data
set twins [dict values $scan_twins]
proc scan_sink {iterm} {
  global twins lockup_master
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr {($master in $twins && $pin eq "SCD") || ($master eq $lockup_master && $pin eq "D")
                || ($master eq "rosario_quad" && [string match scan_in* $pin])}]
}

# Find the output net of a buffer, inverter or delay cell
proc repeater_output {inst} {
  if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Tell whether an input pin leads to scan data alone
proc scan_load {iterm} {
  if {[scan_sink $iterm]} {
    return 1
  }
  set out [repeater_output [$iterm getInst]]
  return [expr {$out ne "" && [scan_only $out]}]
}

# Tell whether every load of a net takes scan data, through repeaters
# Antenna diodes are no loads.
array set scan_only_nets {}
proc scan_only {net} {
  global scan_only_nets
  set id [$net getId]
  if {[info exists scan_only_nets($id)]} {
    return $scan_only_nets($id)
  }
  set scan_only_nets($id) 0
  set loads 0
  set only 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
      if {![string match scan_out* [$bterm getName]]} {
        set only 0
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    incr loads
    if {$only && ![scan_load $iterm]} {
      set only 0
    }
  }
  set scan_only_nets($id) [expr {$only && $loads > 0}]
  return $scan_only_nets($id)
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [inst_centre [$iterm getInst]]
  }
  return [list $x $y]
}

proc port_point {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the length of a minimum spanning tree over points, in database units
proc spanning_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  set reach [lrepeat $count Inf]
  set joined [lrepeat $count 0]
  lset reach 0 0
  set total 0
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $joined $index] && ($best < 0 || [lindex $reach $index] < [lindex $reach $best])} {
        set best $index
      }
    }
    lset joined $best 1
    set total [expr {$total + [lindex $reach $best]}]
    lassign [lindex $points $best] x y
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $joined $index]} {
        lassign [lindex $points $index] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < [lindex $reach $index]} {
          lset reach $index $distance
        }
      }
    }
  }
  return $total
}

# Measure the routed and the scan wire
# A net that carries scan data alone counts whole. Where scan pins hang on a functional net, they take the share of its
# routed length that they add to a spanning tree of its pins, because the router keeps no record of which wire serves which pin.
set routed 0.0
set routed_nets 0
set dedicated 0.0
set dedicated_nets 0
set branches 0.0
set shared_nets 0
set shared_whole 0.0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}]
  if {$length > 0} {
    incr routed_nets
    set routed [expr {$routed + $length}]
  }
  if {[scan_only $net]} {
    incr dedicated_nets
    set dedicated [expr {$dedicated + $length}]
    continue
  }
  set scan_points {}
  set other_points {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {[$iterm isInputSignal] && [scan_load $iterm]} {
      lappend scan_points [pin_point $iterm]
    } else {
      lappend other_points [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[llength [$bterm getBPins]]} {
      lappend other_points [port_point $bterm]
    }
  }
  if {![llength $scan_points] || ![llength $other_points] || $length == 0} {
    continue
  }
  set with [spanning_length [concat $other_points $scan_points]]
  set without [spanning_length $other_points]
  incr shared_nets
  set shared_whole [expr {$shared_whole + $length}]
  if {$with > 0} {
    set branches [expr {$branches + $length * ($with - $without) / double($with)}]
  }
}
set scan_wire [expr {$dedicated + $branches}]
set scan_limit [limit scan_wire_pct $scan_wire_limit]
if {$routed > 0} {
  set scan_share [expr {100.0 * $scan_wire / $routed}]
  judge scan_wire_pct [format %.2f $scan_share] [expr {$scan_share <= $scan_limit}] "at most $scan_limit"
} else {
  judge scan_wire_pct none 0 "needs a routed database"
}
puts [format "check:   %.0f um on %d scan nets and %.0f um of %.0f um on %d shared nets, of %.0f um on %d routed nets" \
  $dedicated $dedicated_nets $branches $shared_whole $shared_nets $routed $routed_nets]
if {!$dedicated_nets} {
  judge scan_nets 0 0 "scan nets found"
}

# Report the utilization of the partition's core, or of the spine
# The target holds at placement, where the floorplan check judges it; the tree, repair and antenna cells add to it here.
if {$level eq "rosario_quad"} {
  set region_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set target $quad_utilization
} else {
  # Take the spine from its rows, which the floorplan trims back to the channels
  set rows [$block getRows]
  if {![llength $rows]} {
    puts "check: $database has no rows"
    exit 1
  }
  set spine_low [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]
  set spine_high [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] xMax}]]
  set region_area [expr {[um [expr {$spine_high - $spine_low}]] * [um [$core dy]]}]
  set target $top_utilization
  puts [format "check:   spine %.2f um wide, from x = %.2f um" [um [expr {$spine_high - $spine_low}]] [um $spine_low]]
}
set utilization [expr {100.0 * ($cell_area + $bank_area) / $region_area}]
puts [format "check: %-34s %-14s reported (%s%% at placement)" final_utilization_pct [format %.1f $utilization] $target]

if {$level eq "rosario_bie"} {
  # Check the channels beside the spine
  set partitions {}
  foreach name [dict keys $partition_orientations] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "check: partition $name missing"
      exit 1
    }
    dict set partitions $name [$inst getBBox]
  }
  set west_edge [expr {max([[dict get $partitions u_quad_sw] xMax], [[dict get $partitions u_quad_nw] xMax])}]
  set east_edge [expr {min([[dict get $partitions u_quad_se] xMin], [[dict get $partitions u_quad_ne] xMin])}]
  set channel_max [limit channel_um $channel_limit]
  foreach {name width} [list west [um [expr {$spine_low - $west_edge}]] east [um [expr {$east_edge - $spine_high}]]] {
    judge "channel_${name}_um" [format %.2f $width] [expr {$width > 0 && $width <= $channel_max}] "at most $channel_max"
  }
  set west_gap [um [expr {[[dict get $partitions u_quad_nw] yMin] - [[dict get $partitions u_quad_sw] yMax]}]]
  set east_gap [um [expr {[[dict get $partitions u_quad_ne] yMin] - [[dict get $partitions u_quad_se] yMax]}]]
  puts [format "check:   horizontal channels %.2f um (west) and %.2f um (east), judged at placement" $west_gap $east_gap]

  # Check that the tree, the repairs and the diodes left the channels and margins plain
  set stray {}
  foreach cell $cells {
    set box [$cell getBBox]
    if {[$box xMin] < $spine_low || [$box xMax] > $spine_high || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend stray [$cell getName]
    }
  }
  judge cells_outside_spine [llength $stray] [expr {![llength $stray]}] "channels plain"
  foreach name [lrange $stray 0 9] {
    puts "check:   $name"
  }
}

if {$misses} {
  puts "check: $level FAILED with $misses misses"
  exit 1
}
puts "check: $level passed"
