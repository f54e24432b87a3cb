# Routing steps

# Keep global routes off Metal5 over the banks
# The banks block Metal1 to Metal4, so a wire on Metal5 over a bank can only be reached by a wrong-way jog, which the detailed router can't clear.
proc close_over_banks {} {
  global bank_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      set box [$inst getBBox]
      set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
      set_global_routing_region_adjustment $area -layer Metal5 -adjustment 1.0
    }
  }
}

# Route globally, and stop on any overflow
# The router writes its congestion report only where some gcell edge is over its capacity.
proc route_global {out} {
  file mkdir $out/reports
  set report $out/reports/congestion.rpt
  file delete $report
  set weights {}
  if {![dict get $::global_route_by_slack $::level]} {
    set weights {-critical_nets_percentage 0}
  }
  global_route -guide_file $out/route.guide -congestion_report_file $report -allow_congestion {*}$weights
  set overflow 0
  set edges 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[regexp {congestion:(\d+)} $line -> excess]} {
        incr overflow $excess
        incr edges
      }
    }
    close $channel
  }
  figure overflow $overflow
  if {$overflow > 0} {
    error "global routing leaves an overflow of $overflow tracks on $edges gcell edges, listed in $report"
  }
}

# Set the signal layers and the capacity that global routing gives up on each
proc set_signal_layers {layers adjustments} {
  set_routing_layers -signal [join $layers -]
  foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Repair timing on the global routes and legalize the new cells
proc repair_global_routes {out} {
  global hold_margin bank_hold_margin
  estimate_parasitics -global_routing
  repair_design {*}$::design_repair_margins
  repair_timing -setup
  repair_hold $out $hold_margin $bank_hold_margin
  detailed_placement
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental
}

# Mend antenna faults with diodes and legalize them
proc repair_antenna_faults {} {
  global antenna_cell antenna_margin
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  legalize
}

# Refuse to route in detail while setup misses by more than the start slack
proc check_route_start {} {
  set worst [sta::format_time [sta::worst_slack_cmd max] 3]
  figure global_route_wns_ns $worst
  if {$worst < $::route_start_slack} {
    error "setup misses by $worst ns at global route, so detailed routing does not start"
  }
}

# Route in detail once setup is nearly met, and count what the router's checker leaves
proc route_detailed {out {stage route}} {
  if {$stage eq "route"} {
    estimate_parasitics -global_routing
    check_route_start
  }
  set report $out/reports/${stage}_drc.rpt
  file delete $report
  detailed_route -output_drc $report -verbose 1
  set violations 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[string match "*violation type*" $line]} {
        incr violations
      }
    }
    close $channel
  }
  figure drc_violations $violations
  check_antennas -report_file $out/reports/${stage}_antenna.txt
  return $violations
}

# Save the routed level, then time it on extracted wires
# Extraction drops the router's patches from the database, so the database is written first.
proc save_routed {level out} {
  save_stage $out route
  extract_corners $out/spef/route
  report_placement $level $out route given
}

# Put an antenna diode beside each input of a hardened block and beside each gate that it drives
# The block's abstract carries no antenna values, so the checker can't see the gates and wires behind its pins.
proc protect_block_pins {block_master} {
  global antenna_cell
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $antenna_cell]
  set targets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets [list $net [$iterm getBBox]]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend targets [list $net [[$load getInst] getBBox]]
          }
        }
      }
    }
  }
  set count 0
  foreach target $targets {
    lassign $target net box
    set diode [odb::dbInst_create $block $diode_master block_antenna_[incr count]]
    [$diode findITerm A] connect $net
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
  }
  figure block_antenna_cells $count
}

# Note each cell's master and place, and each net's pins
proc layout_snapshot {} {
  set cells {}
  set nets {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return [list $cells $nets]
}

# List the signal nets whose pins changed, moved or were resized since a snapshot
proc touched_nets {snapshot} {
  lassign $snapshot cells nets
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne $pins} {
      dict set touched [$net getName] $net
    }
  }
  return [dict values $touched]
}

# The drivers of the nets whose pins lie inside the slew margin
# In the 133 MHz grade a 1.45 mm spine net driven by a buf_2 kept 80.4% of its load pin's slew limit, against the 80%
# that the margin allows, through three rounds of slew repair on the extracted wires.
proc slew_margin_drivers {} {
  set margin [dict get $::design_repair_margins -slew_margin]
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach row [limit_shares slew $margin] {
    if {[lindex $row 0] <= 100.0 - $margin} {
      break
    }
    set pin [lindex $row 1]
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] $pin
      }
    }
  }
  return $drivers
}

# Give each listed driver that is a buffer the next stronger one
proc upsize_drivers {drivers} {
  set stronger [dict create sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
  set block [ord::get_db_block]
  set upsized 0
  dict for {name pin} $drivers {
    set driver [$block findInst $name]
    if {$driver eq "NULL" || [$driver isDoNotTouch]} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[dict exists $stronger $master]} {
      $driver swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
      incr upsized
      puts "eco: $name from $master to [dict get $stronger $master] for the slew at $pin"
    }
  }
  figure eco_slew_upsized $upsized
}

# Repair what the routed wires leave, and route the nets that the repair touched
# Load and slew come first, because hold cells added on the global routes can drive more wire than their limit.
# The global router takes the edits as one incremental session, and the touched nets lose their wires so that the
# detailed router draws them anew around the rest.
proc repair_routed {out} {
  global hold_margin eco_bank_hold_margin
  set snapshot [layout_snapshot]
  # The slew margin is judged on the extracted wires, before the incremental routing session takes over the estimates.
  set weak_drivers {}
  if {$::eco_upsize_slew_drivers} {
    set weak_drivers [slew_margin_drivers]
  }
  global_route -start_incremental
  repair_design {*}$::design_repair_margins
  if {$::eco_upsize_slew_drivers} {
    upsize_drivers $weak_drivers
  }
  set eco_setup_margin [dict get $::eco_fill_setup_loss [file tail $out]]
  figure eco_setup_target_ns [format %.3f $eco_setup_margin]
  if {[sta::worst_slack_cmd max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  set eco_hold_margin [expr {$hold_margin + [dict get $::eco_fill_hold_loss [file tail $out]]}]
  figure eco_hold_target_ns [format %.3f $eco_hold_margin]
  repair_hold $out $eco_hold_margin $eco_bank_hold_margin
  # Hold cells put in after the load repair can take a driver back over its margin: with the fill's raised target, a
  # partition driver read 98% of its load limit over three rounds until the load repair ran again here.
  repair_design {*}$::design_repair_margins
  detailed_placement
  check_placement -verbose
  set touched [touched_nets $snapshot]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  figure eco_nets [llength $touched]
  if {[llength $touched] && [route_detailed $out eco] > 0} {
    error "the ECO's detailed route leaves router violations, listed in $out/reports/eco_drc.rpt"
  }
}

# Count what the extracted wires still miss: slew and load inside the repair's margins, and setup or hold slack below 0
# The margins are judged here, on the routed wires, because the ECO's own new routes can take a repaired net back
# over them.
proc routed_misses {} {
  set misses [margin_misses]
  if {[sta::worst_slack_cmd max] < 0} {
    incr misses
  }
  if {[sta::worst_slack_cmd min] < 0} {
    incr misses
  }
  return $misses
}
