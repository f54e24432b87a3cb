# Worst paths by class
# Sourced by the timing scripts once a design is linked, annotated and constrained. Each class is a set of start or end
# points, and for each the worst setup and hold path is printed with the number of endpoints below 0 and below +0.1 ns
# of setup slack. The ten worst setup paths of each class go to CLASS_setup.txt in the given folder. The worst paths
# outside every class are printed as the class unclassified.

# Cells whose full name matches a regular expression, among the given cells
proc cells_matching {cells pattern} {
  set found {}
  foreach cell $cells {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# Pins of the given cells by pin name
proc cell_pins {cells names} {
  set found {}
  foreach cell $cells {
    foreach name $names {
      set pin [get_pins -quiet -of_objects $cell -filter "name == $name"]
      if {[llength $pin]} {
        lappend found {*}$pin
      }
    }
  }
  return $found
}

# The classes: name, then the arguments of find_timing_paths that select them
proc path_classes {} {
  global bank_master
  set registers [all_registers -cells]
  set banks [get_cells -hierarchical -filter "ref_name == $bank_master"]
  set reference_banks [cells_matching $banks {u_refstore}]
  set partition_banks [cells_matching $banks {^(u_quad_\w+/)?u_bank[0-3]}]
  set capture [cells_matching $registers {(bank_captured|bank[01]_capture)\[}]
  set notch [cells_matching $registers {u_notch\.g_place\[\d+\]\.u_place\.}]
  set median [cells_matching $registers {u_median\.}]
  set enables [cell_pins [cells_matching $registers {u_sampler\.(bank_men|bank_ren|bank_wen|word_held|last_address)}] {D}]
  set resets [cell_pins $registers {RESET_B SET_B}]
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]
  set gate_pins [cell_pins $gates {GATE SCE}]
  set classes {}
  if {[llength $partition_banks]} {
    lappend classes partition_bank_read [list -from $partition_banks]
  }
  if {[llength $reference_banks]} {
    lappend classes reference_bank_read [list -from $reference_banks]
  }
  if {[llength $banks]} {
    lappend classes bank_inputs [list -to $banks]
  }
  if {[llength $capture]} {
    lappend classes behind_capture [list -from $capture]
  }
  if {[llength $notch]} {
    lappend classes coefficient_loop [list -from $notch -to $notch]
  }
  if {[llength $median]} {
    lappend classes median [list -from $median]
  }
  if {[llength $enables]} {
    lappend classes bank_enables [list -to $enables]
  }
  # Spine crossings: paths into and out of the partitions, through their pins where they are netlists and to or from
  # them where they are views. The flat link gives each copy but one a module of its own (rosario_quad_u_quad_sw),
  # so the name is matched as a prefix.
  set partitions [get_cells -quiet -hierarchical -filter "ref_name =~ rosario_quad*"]
  if {[llength $partitions]} {
    set partition_pins [get_pins -of_objects $partitions]
    if {[get_property [lindex $partitions 0] is_hierarchical]} {
      lappend classes spine_crossings [list -through $partition_pins]
    } else {
      set inputs [get_pins -of_objects $partitions -filter "direction == input"]
      set outputs [get_pins -of_objects $partitions -filter "direction == output"]
      lappend classes spine_to_partitions [list -to $inputs]
      lappend classes spine_from_partitions [list -through $outputs]
    }
  }
  lappend classes input_ports [list -from [all_inputs -no_clocks]]
  lappend classes output_ports [list -to [all_outputs]]
  foreach foreign {apb_clk tap_tck} {
    if {[llength [get_clocks -quiet $foreign]]} {
      lappend classes ${foreign}_to_clk [list -from [get_clocks $foreign] -to [get_clocks clk]]
      lappend classes clk_to_$foreign [list -from [get_clocks clk] -to [get_clocks $foreign]]
    }
  }
  if {[llength $resets]} {
    lappend classes recovery_removal [list -to $resets]
  }
  if {[llength $gate_pins]} {
    lappend classes clock_gates [list -to $gate_pins]
  }
  return $classes
}

# Print each class's worst paths and counts; returns the number of classes that found no path at all
proc report_path_classes {folder prefix} {
  set empty 0
  foreach {name selection} [path_classes] {
    set line [format "%s: class %-20s" $prefix $name]
    set found 0
    set start none
    set end none
    foreach {side check} {setup max hold min} {
      set worst [lindex [find_timing_paths {*}$selection -path_delay $check -group_path_count 1 -sort_by_slack] 0]
      if {$worst eq ""} {
        append line [format " %s none" $side]
        continue
      }
      incr found
      append line [format " %s %s" $side [sta::format_time [$worst slack] 3]]
      if {$side eq "setup"} {
        set start [get_full_name [$worst startpoint]]
        set end [get_full_name [$worst pin]]
      }
    }
    if {!$found} {
      puts "$line (no path)"
      incr empty
      continue
    }
    lassign [endpoints_below $selection] below_zero below_margin
    puts [format "%s; %d endpoints below 0, %d below +0.1; worst setup from %s to %s" $line $below_zero $below_margin \
      $start $end]
    report_checks {*}$selection -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $folder/${name}_setup.txt
  }
  return $empty
}

# Print the worst setup and hold path that no class holds
# Every class is set as a false path, and the worst slack that remains lies outside all of them. Call it last in a
# session, because removing the false paths again with unset_path_exceptions did not restore the slacks.
proc report_unclassified {prefix} {
  foreach {name selection} [path_classes] {
    set_false_path {*}$selection
  }
  set line [format "%s: class %-20s" $prefix unclassified]
  set start none
  set end none
  foreach {side check} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
      append line [format " %s none" $side]
      continue
    }
    append line [format " %s %s" $side [sta::format_time [$worst slack] 3]]
    if {$side eq "setup"} {
      set start [get_full_name [$worst startpoint]]
      set end [get_full_name [$worst pin]]
    }
  }
  puts "$line; worst setup from $start to $end"
}

# Count the endpoints of the selected paths below 0 and below +0.1 ns of setup slack, each by its worst path
proc endpoints_below {selection} {
  set below_zero 0
  set below_margin 0
  set seen [dict create]
  foreach path [find_timing_paths {*}$selection -path_delay max -slack_max 0.1 -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set end_name [get_full_name [$path pin]]
    if {[dict exists $seen $end_name]} {
      continue
    }
    dict set seen $end_name 1
    incr below_margin
    if {[$path slack] < 0} {
      incr below_zero
    }
  }
  return [list $below_zero $below_margin]
}

# Count every endpoint below 0 and below +0.1 ns of setup slack
proc report_endpoint_counts {prefix} {
  lassign [endpoints_below {}] below_zero below_margin
  puts [format "%s: all endpoints: %d below 0, %d below +0.1 ns of setup slack" $prefix $below_zero $below_margin]
}

# Write every endpoint whose hold slack is under the given bound, with that slack, to hold_endpoints.txt in the folder
# The fill's timing compares these lists endpoint by endpoint (scripts/fill_table.py).
proc write_hold_endpoints {folder {bound 0.5}} {
  set channel [open $folder/hold_endpoints.txt w]
  set count 0
  foreach path [find_timing_paths -path_delay min -slack_max $bound -group_path_count 10000000 -endpoint_path_count 1 \
      -sort_by_slack] {
    puts $channel [format "%s %s" [get_full_name [$path pin]] [sta::format_time [$path slack] 4]]
    incr count
  }
  close $channel
  return $count
}
