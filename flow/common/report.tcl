# Placement and reports

# Place globally, timing-driven where the placer accepts it
proc place_global {density} {
  if {[catch {global_placement -timing_driven -density $density} message]} {
    puts "place: timing-driven placement stopped ($message), placing by wirelength"
    global_placement -density $density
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

# Repair hold and keep its cells under their share of the cell area
proc repair_hold {out} {
  global hold_margin hold_buffer_limit
  set before [lindex [cell_areas] 1]
  repair_timing -hold -hold_margin $hold_margin
  set added [expr {[lindex [cell_areas] 1] - $before}]
  set share [expr {100.0 * $added / [lindex [cell_areas] 1]}]
  figure hold_cell_area_um2 [format %.0f $added]
  figure hold_cell_pct [format %.2f $share]
  if {$share >= $hold_buffer_limit} {
    error "hold repair added [format %.2f $share]% of the cell area, over $hold_buffer_limit%"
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

# Write a stage's database and DEF
proc save_stage {out stage} {
  write_db $out/$stage.odb
  write_def $out/$stage.def
  puts "$stage: wrote $out/$stage.odb"
}
