# Placement and reports

# Place globally, timing-driven where the placer accepts it, and routability-driven where the part's settings ask
proc place_global {density} {
  set routability {}
  set aim [dict get $::place_routability_aim $::level]
  if {$aim > 0} {
    set routability [list -routability_driven -routability_target_rc_metric $aim]
  }
  figure routability_aim [expr {$aim > 0 ? $aim : "none"}]
  if {[catch {global_placement -timing_driven {*}$routability -density $density} message]} {
    puts "place: timing-driven placement stopped ($message), placing by wirelength"
    global_placement {*}$routability -density $density
    figure timing_driven 0
  } else {
    figure timing_driven 1
  }
}

# Sum the standard cells and the macros, fill left out
proc cell_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cells $cell_area $macro_area]
}

# Report slack, area and the worst paths of a stage
# Parasitics are estimated from the placement unless the caller has set them.
proc report_placement {level out {stage place} {parasitics placement}} {
  file mkdir $out/reports
  if {$parasitics ne "given"} {
    estimate_parasitics -$parasitics
  }
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${stage}_electrical.txt
  report_design_area
  figure wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]
  figure tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]
  figure hold_ns [sta::format_time [sta::worst_slack_cmd min] 3]
  lassign [cell_areas] cells cell_area macro_area
  figure placed_cells $cells
  figure cell_area_um2 [format %.0f $cell_area]
  figure macro_area_um2 [format %.0f $macro_area]
}

# Report the tree's latency and skew
proc report_clock_tree {out stage} {
  file mkdir $out/reports
  report_clock_latency -digits 3 > $out/reports/${stage}_latency.txt
  report_clock_skew -digits 3 >> $out/reports/${stage}_latency.txt
  report_clock_skew -hold -digits 3 >> $out/reports/${stage}_latency.txt
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::cts_buffers} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
          incr buffers
        }
      }
    }
  }
  figure clock_buffers $buffers
}

# Read a clock's hold uncertainty from the constraints as the timer holds them
proc clock_hold_uncertainty {out clock} {
  set sdc $out/reports/uncertainty.sdc
  file mkdir $out/reports
  write_sdc -no_timestamp $sdc
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  file delete $sdc
  if {![regexp -line "^set_clock_uncertainty -hold (\\S+) $clock\$" $text -> uncertainty]} {
    error "the constraints give $clock no hold uncertainty"
  }
  return $uncertainty
}

# Repair hold with a wider margin at the banks, and keep the added cells under their share of the cell area
# The banks' margin goes on as hold uncertainty at their clock pins, which replaces the clock's own there, and comes off
# again after the repair.
proc repair_hold {out margin bank_margin} {
  global hold_buffer_limit bank_master
  set bank_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      lappend bank_clocks [$inst getName]/A_CLK [$inst getName]/A_BIST_CLK
    }
  }
  set bank_clocks [get_pins $bank_clocks]
  if {$bank_margin > 0} {
    set_clock_uncertainty -hold [expr {[clock_hold_uncertainty $out clk] + $bank_margin}] $bank_clocks
  }

  set before [lindex [cell_areas] 1]
  repair_timing -hold -hold_margin $margin
  set added [expr {[lindex [cell_areas] 1] - $before}]
  set share [expr {100.0 * $added / [lindex [cell_areas] 1]}]
  if {$bank_margin > 0} {
    unset_clock_uncertainty -hold $bank_clocks
  }
  figure hold_cell_area_um2 [format %.0f $added]
  figure hold_cell_pct [format %.2f $share]
  if {$share >= $hold_buffer_limit} {
    error "hold repair added [format %.2f $share]% of the cell area, over $hold_buffer_limit%"
  }
}

# Put one buffer between an input port and all its loads
# buffer_ports leaves out a port whose net timing-driven placement has already split among buffers, as it does scan_en's
# once scan_en is free.
proc buffer_port_alone {name cell} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 1} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -buffer_name ${name}_port_buffer -net_name ${name}_port
    puts "place: buffered $name ahead of its $loads loads"
  }
}

# Keep the buffers that the input ports drive, so that repair can't fold them into logic
# Output buffers stay free, since repair must be able to size them for the wire out to their port.
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        if {$::port_buffer_drive ne ""} {
          drive_from_port $inst $bterm
        }
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  figure kept_port_buffers $kept
}

# Give a kept input buffer the part's port drive, and put it at its port, so that it drives the wire to the logic
# In the 133 MHz grade the result stream's ready input, 1.4 mm from its queue, lost 0.85 ns between its port and a kept
# buf_1 placed beside the logic; the port's own driver then carried the long wire, and the buffer saw its slow edge.
proc drive_from_port {inst bterm} {
  set master [[ord::get_db] findMaster $::port_buffer_drive]
  if {$master eq "NULL"} {
    error "no cell $::port_buffer_drive for the port buffers"
  }
  $inst swapMaster $master
  set pin [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Check that scan_en drives one buffer, and that a tree of buffers and inverters within the fanout limit is built from it
proc check_scan_enable {max_fanout} {
  set net [[[ord::get_db_block] findBTerm scan_en] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![regexp {^sg13g2_(buf|dlygate)} [[[lindex $loads 0] getMaster] getName]]} {
    error "scan_en drives [llength $loads] cells, not one buffer: [lmap inst [lrange $loads 0 4] {$inst getName}]"
  }
  set buffers 0
  set sinks 0
  set widest 0
  set front $loads
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      incr buffers
      set fanout 0
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$out getNet] getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {[[$load getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
          }
          incr fanout
          if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$load getMaster] getName]]} {
            lappend next $load
          } else {
            incr sinks
          }
        }
      }
      set widest [expr {max($widest, $fanout)}]
    }
    set front $next
  }
  figure scan_enable_buffers $buffers
  figure scan_enable_sinks $sinks
  figure scan_enable_fanout $widest
  if {$widest > $max_fanout} {
    error "a buffer of the scan_en tree drives $widest loads, over the limit of $max_fanout"
  }
}

# Hold the banks' clock slew under its cap at the slow corner
# Hold into a bank rises with the slew at its clock pin.
proc check_bank_clock_slew {} {
  global bank_master bank_clock_slew
  set worst 0.0
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
    if {[get_property [get_property $pin instance] ref_name] eq $bank_master} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  figure bank_clock_slew_ns [format %.3f $worst]
  if {$worst > $bank_clock_slew} {
    error "a bank clock pin has a slew of [format %.3f $worst] ns, over the cap of $bank_clock_slew ns"
  }
}

# Legalize the cells and connect their supplies
proc legalize {} {
  detailed_placement
  check_placement -verbose
  global_connect
}

# Stop on a cell input that nothing drives
proc check_undriven_inputs {} {
  set undriven {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set driven 0
      if {$net ne "NULL"} {
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driven 1
          }
        }
        foreach port [$net getBTerms] {
          if {[$port getIoType] in {INPUT INOUT}} {
            set driven 1
          }
        }
      }
      if {!$driven} {
        lappend undriven [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  figure undriven_inputs [llength $undriven]
  if {[llength $undriven]} {
    error "[llength $undriven] cell inputs are undriven: [lrange $undriven 0 9]"
  }
}

# List pins by the share of their slew or load limit that they use, the largest first
# The report is sorted by slack, so its rows are read until the slack passes the largest margin that any limit leaves;
# a report that stops short of that is an error, not a pass.
proc limit_shares {kind margin} {
  set rows 5000
  sta::redirect_string_begin
  report_check_types -max_$kind -max_count $rows -digits 5
  set report [sta::redirect_string_end]
  set shares {}
  set read 0
  set widest 0.0
  set last_slack 0.0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
      continue
    }
    incr read
    set last_slack $slack
    if {$limit <= 0.0} {
      continue
    }
    set widest [expr {max($widest, $limit * $margin / 100.0)}]
    lappend shares [list [expr {100.0 * $value / $limit}] $pin $limit $value]
  }
  if {$read == 0} {
    error "the $kind report has no rows"
  }
  if {$read >= $rows && $last_slack < $widest} {
    error "the $kind report stops at $rows rows, with slack $last_slack still inside the margin"
  }
  return [lsort -real -decreasing -index 0 $shares]
}

# Count the pins whose slew or load lies inside the repair's margin
# The kit's bank Liberty gives A_DOUT a load limit that reads as zero, so those pins are left out.
proc margin_misses {} {
  set margins [dict create slew [dict get $::design_repair_margins -slew_margin] capacitance [dict get $::design_repair_margins -cap_margin]]
  set misses 0
  dict for {kind margin} $margins {
    foreach row [limit_shares $kind $margin] {
      if {[lindex $row 0] <= 100.0 - $margin} {
        break
      }
      incr misses
    }
  }
  return $misses
}

# Write a stage's database and DEF
proc save_stage {out stage} {
  check_undriven_inputs
  write_db $out/$stage.odb
  write_def $out/$stage.def
  puts "$stage: wrote $out/$stage.odb"
}
