# Scan swap and stitch

# Swap every flop outside the TAP for its scan twin
proc scan_swap {} {
  global scan_twins scan_exclude
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
      continue
    }
    set name [$inst getName]
    if {[regexp $scan_exclude $name]} {
      incr kept
      continue
    }

    # Note the pin nets, then rebuild the instance under its own name
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
  }
  puts "scan: swapped $swapped flops, kept $kept in the TAP"
  return $swapped
}

# Find the port that clocks a net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return unknown
    }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return unknown
    }
    set net $next
  }
  return unknown
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order points in stripes of alternating direction
# Items are {inst x y}. An even stripe count returns the path to the side where it began.
proc serpentine {items stripes axis from_high} {
  if {![llength $items]} {
    return {}
  }
  set across [expr {$axis eq "x" ? 2 : 1}]
  set along [expr {$axis eq "x" ? 1 : 2}]
  set sorted [lsort -real -index $across $items]
  set count [llength $sorted]
  set ordered {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $count / $stripes}]
    set last [expr {($stripe + 1) * $count / $stripes - 1}]
    set part [lsort -real -index $along [lrange $sorted $first $last]]
    if {($stripe % 2 == 0) == $from_high} {
      set part [lreverse $part]
    }
    lappend ordered {*}$part
  }
  return $ordered
}

# Measure a chain's Manhattan length through its items, from an entry point to an exit point
proc chain_length {items entry exit} {
  lassign $entry x y
  set length 0
  foreach item [concat $items [list [list {} {*}$exit]]] {
    lassign $item -> next_x next_y
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  return $length
}

# Order a band's flops in the serpentine that gives the shortest chain from the entry to the exit
# Stripes along either axis and from either end are tried, up to stripes of four flops.
proc shortest_serpentine {items entry exit} {
  set best {}
  set best_length Inf
  set best_form ""
  set most [expr {max(1, min(64, [llength $items] / 4))}]
  foreach axis {x y} {
    for {set stripes 1} {$stripes <= $most} {incr stripes} {
      foreach from_high {0 1} {
        set order [serpentine $items $stripes $axis $from_high]
        set length [chain_length $order $entry $exit]
        if {$length < $best_length} {
          set best $order
          set best_length $length
          set best_form "$stripes stripes along $axis"
        }
      }
    }
  }
  return [list $best $best_form]
}

# Split a list into parts whose lengths differ by one at most
proc split_even {items parts} {
  set count [llength $items]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend result [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $result
}

# Give a scan flop's output a net, creating one where Q is unused
proc scan_output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Tell whether a net has a driver, and whether it has a load
proc net_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return 1
    }
  }
  return 0
}

proc net_loaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      return 1
    }
  }
  return 0
}

# Remove the cells that a rewired net leaves dead, and the net once it is empty
# Timing-driven placement buffers the RTL's ties on scan_out and the scan nets between partitions, so the cells that fed
# only the old connection are removed back to a net with other loads, and the repeaters that it fed on to a net with another driver.
proc remove_dead_cone {net} {
  if {![net_loaded $net]} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set inputs {}
      set dead 1
      foreach pin [$driver getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL"} {
          continue
        }
        if {[$pin isInputSignal]} {
          lappend inputs $pin_net
        } elseif {[$pin isOutputSignal] && $pin_net ne $net && [net_loaded $pin_net]} {
          set dead 0
        }
      }
      if {$dead} {
        odb::dbInst_destroy $driver
        foreach input $inputs {
          remove_dead_cone $input
        }
      }
    }
  } elseif {![net_driven $net]} {
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$load getMaster] getName]]} {
        continue
      }
      set outputs {}
      foreach pin [$load getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend outputs [$pin getNet]
        }
      }
      odb::dbInst_destroy $load
      foreach output $outputs {
        remove_dead_cone $output
      }
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# Add a lockup latch behind a scan net, clocked by the launching flop's clock
proc add_lockup {name data_net clock_net near} {
  global lockup_master tie_high_master
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $near x y
  set latch [odb::dbInst_create $block [$db findMaster $lockup_master] $name]
  set tie [odb::dbInst_create $block [$db findMaster $tie_high_master] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_reset_b]
  set out_net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm Q] connect $out_net
  [$tie findITerm L_HI] connect $tie_net
  foreach inst [list $latch $tie] {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
  return $out_net
}

# Link a list of scan flops behind a net, and return the last output net
proc link_scan_flops {first_net flops} {
  set net $first_net
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set net [scan_output_net $flop]
  }
  return $net
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

proc port_centre {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move an output port from its tie onto a net
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  remove_dead_cone $old
}

# List the scan flops with their centres in database units
proc scan_flops {} {
  global scan_twins
  set twins [dict values $scan_twins]
  set items {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $twins} {
      lappend items [list $inst {*}[inst_centre $inst]]
    }
  }
  return $items
}

proc write_chain_file {file lengths} {
  set out [open $file w]
  foreach {chain length} $lengths {
    puts $out "$chain $length"
  }
  close $out
}

# Stitch the partition's chains by location
# Each band of flops runs from its scan_in pin and back to its scan_out pin, and ends in a lockup latch on scan_out.
# The latch stands beside the pin, so that the wire back from a distant band lies in the full cycle ahead of the latch
# and not in the half cycle that the latch leaves to the next partition. It takes clk ahead of every clock gate, so that
# the tree reaches it from a leaf near the pins.
proc stitch_partition {chain_file} {
  global scan_chains
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set flops [scan_flops]
  set bands [split_even [lsort -real -index 2 $flops] $scan_chains]
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lindex $bands $chain]
    set entry [port_centre "scan_in\[$chain\]"]
    set exit [port_centre "scan_out\[$chain\]"]
    lassign [shortest_serpentine $band $entry $exit] ordered form
    set order [lmap item $ordered {lindex $item 0}]

    set net [link_scan_flops [port_net "scan_in\[$chain\]"] $order]
    set near [list [expr {[lindex $exit 0] - 20 * $dbu}] [lindex $exit 1]]
    set latch_net [add_lockup scan_lockup_$chain $net [port_net clk] $near]
    drive_port "scan_out\[$chain\]" $latch_net
    lappend lengths $chain [llength $order]
    puts [format "scan: chain %d has %d flops in %s, %.0f um from pin to pin" $chain [llength $order] $form \
      [expr {[chain_length $ordered $entry $exit] / double($dbu)}]]
  }
  write_chain_file $chain_file $lengths
}

# Keep a synchronizer's first stage off the flop before a clock change, where a lockup latch would be its second load
# Items are {inst x y ?root?}, clk where the root is left out, and the segment always ends on a clk flop. A first stage
# there trades places with the nearest earlier flop of its clock that is not one.
proc first_stages_off_lockups {items} {
  global sync_first_stage
  set roots [lmap item $items {expr {[llength $item] > 3 ? [lindex $item 3] : "clk"}}]
  lappend roots clk
  for {set i 0} {$i < [llength $items]} {incr i} {
    set item [lindex $items $i]
    set root [lindex $roots $i]
    if {$root eq [lindex $roots [expr {$i + 1}]] || ![regexp $sync_first_stage [[lindex $item 0] getName]]} {
      continue
    }
    for {set j [expr {$i - 1}]} {$j >= 0 && [lindex $roots $j] eq $root} {incr j -1} {
      set other [lindex $items $j]
      if {![regexp $sync_first_stage [[lindex $other 0] getName]]} {
        set items [lreplace [lreplace $items $j $j $item] $i $i $other]
        puts "scan: [[lindex $item 0] getName] moved off the flop before a lockup latch"
        break
      }
    }
  }
  return $items
}

# Stitch the top's chains through the partitions and the spine
# Other clocks' flops come first in a segment, with a lockup latch at each clock change, and the segment ends on the clk flop nearest its scan_out pin.
proc stitch_top {chain_file partitions} {
  global scan_chains sync_first_stage
  set block [ord::get_db_block]

  # Sort the flops by clock
  set core {}
  set other {}
  foreach item [scan_flops] {
    set root [clock_root [[[lindex $item 0] findITerm CLK] getNet]]
    if {$root eq "clk"} {
      lappend core $item
    } else {
      lappend other [linsert $item end $root]
    }
  }
  set total [expr {[llength $core] + [llength $other]}]
  puts "scan: [llength $core] clk flops and [llength $other] on other clocks"

  # Choose each segment's end flop beside its scan_out pin
  set ends {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [port_centre "scan_out\[$chain\]"] px py
    set best -1
    set best_distance 1e18
    set index 0
    foreach item $core {
      lassign $item inst x y
      if {![regexp $sync_first_stage [$inst getName]]} {
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    lappend ends [lindex $core $best 0]
    set core [lreplace $core $best $best]
  }

  # Move each end flop beside its pin, for legalization to settle
  set core_box [$block getCoreArea]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [lindex $ends $chain]
    lassign [port_centre "scan_out\[$chain\]"] px py
    set x [expr {$px - [[$end getMaster] getWidth] / 2}]
    set y [expr {$py < [$core_box yMin] ? [$core_box yMin] : $py}]
    $end setLocation [expr {int($x)}] [expr {int($y)}]
  }

  # Share out the flops, other clocks first, and the clk flops in bands from the south
  # The other clocks' flops stand beside the south pins, so the chain that takes them also takes the southmost band.
  # Each band is walked from the last partition's scan_out pin to the segment's end flop.
  set dbu [$block getDbUnitsPerMicron]
  set last_partition [$block findInst [lindex $partitions end]]
  set sizes [lmap part [split_even [lrepeat $total x] $scan_chains] {llength $part}]
  set other [lsort -index 3 [serpentine $other 2 x 0]]
  set core [lsort -real -index 2 $core]
  set segments {}
  set chain 0
  foreach size $sizes {
    set take_other [expr {min([llength $other], $size - 1)}]
    set part [lrange $other 0 [expr {$take_other - 1}]]
    set other [lrange $other $take_other end]
    set take_core [expr {$size - 1 - $take_other}]
    set band [lrange $core 0 [expr {$take_core - 1}]]
    set core [lrange $core $take_core end]
    if {[llength $part]} {
      set entry [lrange [lindex $part end] 1 2]
    } else {
      set box [[$last_partition findITerm "scan_out\[$chain\]"] getBBox]
      set entry [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set exit [inst_centre [lindex $ends $chain]]
    lassign [shortest_serpentine $band $entry $exit] ordered form
    lappend segments [list $part $ordered]
    puts [format "scan: segment %d walks %d clk flops in %s, %.0f um" $chain [llength $band] $form \
      [expr {[chain_length $ordered $entry $exit] / double($dbu)}]]
    incr chain
  }

  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    # Pass the chain through the partitions
    set net [port_net "scan_in\[$chain\]"]
    foreach partition $partitions {
      set inst [$block findInst $partition]
      set scan_in [$inst findITerm "scan_in\[$chain\]"]
      set scan_out [$inst findITerm "scan_out\[$chain\]"]
      foreach {pin new} [list $scan_in $net $scan_out ""] {
        set old [$pin getNet]
        $pin disconnect
        if {$new ne ""} {
          $pin connect $new
        }
        if {$old ne "NULL"} {
          remove_dead_cone $old
        }
      }
      set net [odb::dbNet_create $block scan_chain_${chain}_$partition]
      $scan_out connect $net
    }

    # Link the top's own segment
    lassign [lindex $segments $chain] part band
    set previous ""
    set latches 0
    foreach item [first_stages_off_lockups [concat $part $band]] {
      set flop [lindex $item 0]
      set root [expr {[llength $item] > 3 ? [lindex $item 3] : "clk"}]
      if {$previous ne "" && $root ne [lindex $previous 1]} {
        set launch [lindex $previous 0]
        set net [add_lockup scan_lockup_${chain}_[incr latches] $net [[$launch findITerm CLK] getNet] [$launch getLocation]]
      }
      [$flop findITerm SCD] connect $net
      set net [scan_output_net $flop]
      set previous [list $flop $root]
    }
    set end [lindex $ends $chain]
    if {$previous ne "" && [lindex $previous 1] ne "clk"} {
      set launch [lindex $previous 0]
      set net [add_lockup scan_lockup_${chain}_[incr latches] $net [[$launch findITerm CLK] getNet] [$launch getLocation]]
    }
    [$end findITerm SCD] connect $net
    drive_port "scan_out\[$chain\]" [scan_output_net $end]
    set length [expr {[llength $part] + [llength $band] + 1}]
    lappend lengths $chain $length
    puts "scan: chain $chain has $length top flops ([llength $part] on other clocks), ending on [$end getName]"
  }
  write_chain_file $chain_file $lengths
}
