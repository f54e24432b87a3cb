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

# Remove the tie that holds an output port low in the RTL
proc remove_port_tie {net} {
  set block [ord::get_db_block]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      set loads 0
      set ties {}
      foreach pin [$input getITerms] {
        if {[$pin isOutputSignal]} {
          lappend ties [$pin getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0 && ![llength [$input getBTerms]]} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $input
      }
    }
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
  remove_port_tie $old
  $bterm disconnect
  $bterm connect $net
  if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
    odb::dbNet_destroy $old
  }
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
# Each band of flops runs west from its pins and back, and ends in a lockup latch on scan_out.
proc stitch_partition {chain_file} {
  global scan_chains
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set flops [scan_flops]
  set bands [split_even [lsort -real -index 2 $flops] $scan_chains]
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lindex $bands $chain]
    set height [expr {([lindex $band end 2] - [lindex $band 0 2]) / double($dbu)}]
    set stripes [expr {max(2, 2 * int(round($height / 60.0)))}]
    set order [lmap item [serpentine $band $stripes x 1] {lindex $item 0}]

    set net [link_scan_flops [port_net "scan_in\[$chain\]"] $order]
    set last [lindex $order end]
    set clock_net [[$last findITerm CLK] getNet]
    set latch_net [add_lockup scan_lockup_$chain $net $clock_net [$last getLocation]]
    drive_port "scan_out\[$chain\]" $latch_net
    lappend lengths $chain [llength $order]
    puts "scan: chain $chain has [llength $order] flops in $stripes stripes"
  }
  write_chain_file $chain_file $lengths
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

  # Share out the flops, other clocks first
  set sizes [lmap part [split_even [lrepeat $total x] $scan_chains] {llength $part}]
  set other [lsort -index 3 [serpentine $other 2 x 0]]
  set core [lsort -real -decreasing -index 2 $core]
  set segments {}
  foreach size $sizes {
    set take_other [expr {min([llength $other], $size - 1)}]
    set part [lrange $other 0 [expr {$take_other - 1}]]
    set other [lrange $other $take_other end]
    set take_core [expr {$size - 1 - $take_other}]
    set band [lrange $core 0 [expr {$take_core - 1}]]
    set core [lrange $core $take_core end]
    lappend segments [list $part [serpentine $band 2 x 0]]
  }

  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    # Pass the chain through the partitions
    set net [port_net "scan_in\[$chain\]"]
    foreach partition $partitions {
      set inst [$block findInst $partition]
      set scan_in [$inst findITerm "scan_in\[$chain\]"]
      set scan_out [$inst findITerm "scan_out\[$chain\]"]
      $scan_in disconnect
      $scan_in connect $net
      set old [$scan_out getNet]
      if {$old ne "NULL"} {
        $scan_out disconnect
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
          odb::dbNet_destroy $old
        }
      }
      set net [odb::dbNet_create $block scan_chain_${chain}_$partition]
      $scan_out connect $net
    }

    # Link the top's own segment
    lassign [lindex $segments $chain] part band
    set previous ""
    set latches 0
    foreach item [concat $part $band] {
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
