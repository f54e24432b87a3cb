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

# Report slack, area and the worst paths after placement
proc report_placement {level out} {
  file mkdir $out/reports
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/reports/place_setup.txt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $out/reports/place_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_electrical.txt
  report_design_area
  figure wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]
  figure tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]
  figure hold_ns [sta::format_time [sta::worst_slack_cmd min] 3]
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  figure placed_cells $cells
  figure cell_area_um2 [format %.0f $cell_area]
  figure macro_area_um2 [format %.0f $macro_area]
}
