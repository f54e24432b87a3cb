# Flat timing and clocks across the hierarchy

source flow/common/kit.tcl
source scripts/path_classes.tcl

# Choose the mode, corner and partition views
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set partitions [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : "netlists"}]
if {$mode ni {func shift capture bist} || $corner ni {slow fast} || $partitions ni {netlists views}} {
  puts "flat: MODE must be func, shift, capture or bist, CORNER slow or fast, and PARTITIONS netlists or views"
  exit 1
}
set prefix [expr {$partitions eq "netlists" ? "flat" : "views"}].$mode.$corner
set out [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "$build_dir/flat"}]/${partitions}_${mode}_$corner
file mkdir $out
set started [clock seconds]
set misses 0
set excused 0

proc give_up {message} {
  puts "flat: $message"
  puts "flat: $::prefix failed"
  exit 1
}

proc progress {message} {
  puts [format "flat: %4d s %s" [expr {[clock seconds] - $::started}] $message]
}

# Set the limits
# An environment variable can tighten a limit for a trial, and never loosen it.
set insertion_limit 5.1
set skew_limit 0.8
foreach {variable name} {FLAT_INSERTION_LIMIT insertion_limit FLAT_SKEW_LIMIT skew_limit} {
  if {[info exists ::env($variable)]} {
    set $name [expr {min([set $name], $::env($variable))}]
  }
}

# Read the pending list
set pending {}
if {[file readable signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend pending $key
    }
  }
  close $channel
}

# Print a figure against its limit and count a miss
proc judge {name value ok limit} {
  global prefix pending misses excused
  set key $prefix.$name
  set verdict ok
  if {!$ok} {
    set verdict MISS
    foreach pattern $pending {
      if {[string match $pattern $key]} {
        set verdict "pending"
      }
    }
    if {$verdict eq "MISS"} {
      incr misses
    } else {
      incr excused
    }
  }
  puts [format "figure %-44s %-9s %-14s %s" $key $value $limit $verdict]
}

# Check the inputs
set libs [dict get $corner_libs $corner]
set netlists [list $build_dir/rosario_bie/final.v]
set top_spef $build_dir/rosario_bie/parasitics/rosario_bie_$corner.spef
set spefs [list $top_spef]
if {$partitions eq "netlists"} {
  set quad_spef $build_dir/rosario_quad/parasitics/rosario_quad_$corner.spef
  set netlists [linsert $netlists 0 $build_dir/rosario_quad/final.v]
  lappend spefs $quad_spef
  # Each copy takes the partition's wires, or with QUAD_SPEF_DIR its own, such as those extracted with the fill that
  # lies over that copy
  set instance_spefs [dict create]
  foreach instance {u_quad_sw u_quad_nw u_quad_ne u_quad_se} {
    set spef $quad_spef
    if {[info exists ::env(QUAD_SPEF_DIR)]} {
      set spef $::env(QUAD_SPEF_DIR)/${instance}_$corner.spef
      lappend spefs $spef
    }
    dict set instance_spefs $instance $spef
  }
  set lefs [list $tech_lef $cell_lef $bank_lef]
} else {
  lappend libs $quad_views/rosario_quad_$corner.lib
  set lefs [list $tech_lef $cell_lef $bank_lef $quad_views/rosario_quad.lef]
}
foreach file [concat $lefs $libs $netlists $spefs] {
  if {![file readable $file]} {
    give_up "can't read $file"
  }
}

# Link the top with its partitions
# The partition's netlist is linked as a module, so that each copy takes its own parasitics by instance path.
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  if {$partitions eq "netlists"} {
    link_design -hier rosario_bie
  } else {
    link_design rosario_bie
  }
} message]} {
  give_up "can't link the design ($message)"
}
set cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
progress "linked rosario_bie with the partitions' $partitions, $cells cells"

# Annotate the wires
set instances {u_quad_sw u_quad_nw u_quad_ne u_quad_se}
if {[catch {
  read_spef $top_spef
  if {$partitions eq "netlists"} {
    foreach instance $instances {
      read_spef -path $instance [dict get $instance_spefs $instance]
    }
  }
} message]} {
  give_up "can't read the parasitics ($message)"
}

# Check that every loaded net is annotated
# A driver whose net has no load has no wire to extract, so it is counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated.*Found (\d+) partially} $annotation -> unannotated partial]} {
  give_up "can't read the annotation report"
}
set unloaded {}
set unannotated {}
foreach {-> name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
  if {[llength $loads]} {
    lappend unannotated $name
  } else {
    lappend unloaded $name
  }
}
if {[llength $unloaded]} {
  puts "flat: [llength $unloaded] drivers have no load and no wire: [lrange $unloaded 0 3]"
}
if {[llength $unannotated] || $partial} {
  give_up "[llength $unannotated] loaded drivers have no parasitics and $partial have them in part: [lrange $unannotated 0 3]"
}
progress "read the parasitics at the $corner corner"

# Constrain one mode
if {[catch {
  set ::port_drivers 1
  set ::clock_tree_built 1
  read_sdc constraints/rosario_bie.sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
} message]} {
  give_up "can't read the constraints in $mode mode ($message)"
}
progress "constrained $mode mode"
puts "flat: core period $core_period ns"

# Report setup and hold
foreach {side check} {setup max hold min} {
  report_checks -path_delay $check -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $out/$side.txt
  set worst [lindex [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] 0]
  if {$worst ne ""} {
    puts [format "flat: worst %s %s %-12s from %s to %s" $side [sta::format_time [$worst slack] 3] [$worst path_group] \
      [get_full_name [$worst startpoint]] [get_full_name [$worst pin]]]
  }
  set wns [sta::worst_slack_cmd $check]
  set tns [sta::total_negative_slack_cmd $check]
  judge ${side}_wns_ns [sta::format_time $wns 3] [expr {$wns >= 0}] "at least 0"
  judge ${side}_tns_ns [sta::format_time $tns 3] [expr {$tns >= 0}] "at least 0"
  set violations [sta::endpoint_violation_count $check]
  judge ${side}_violations $violations [expr {$violations == 0}] "at most 0"
}
progress "timed setup and hold"

# Report the worst paths by class
# A class can have no path in a mode, such as the resets under case analysis in the scan modes.
report_endpoint_counts flat
set empty [report_path_classes $out flat]
puts "flat: [write_hold_endpoints $out] endpoints under +0.5 ns of hold slack, listed in $out/hold_endpoints.txt"
progress "reported the path classes, $empty of them with no path in this mode"

# Report the worst paths across the partition pins
set boundary [get_pins [lmap instance $instances {string cat $instance /*}]]
if {![llength $boundary]} {
  give_up "found no partition pins"
}
foreach {side check} {setup max hold min} {
  report_checks -through $boundary -path_delay $check -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 3 > $out/boundary_$side.txt
  set ends [find_timing_paths -through $boundary -path_delay $check -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    give_up "found no $side path through the partition pins"
  }
  foreach end [lrange $ends 0 4] {
    puts [format "flat: %s %s %-12s from %s to %s" $side [sta::format_time [$end slack] 3] [$end path_group] \
      [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
  }
  set worst [[lindex $ends 0] slack]
  judge boundary_${side}_ns [sta::format_time $worst 3] [expr {$worst >= 0}] "at least 0"
}
progress "timed the paths through [llength $boundary] partition pins"

# Measure insertion delay and skew at every register and bank clock pin
# A sink's latency is the mean of its early and late arrival, as the port budgets take it, and insertion delay is its
# late arrival. The rising edge at the source is followed to every sink, also to those that trigger on the falling one.
if {$partitions eq "netlists"} {
  set channel [open $out/clocks.txt w]
  set reached {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [all_registers -clock $clock -clock_pins]
    set latencies {}
    set insertion {-1e9 none}
    set banks {}
    foreach pin $sinks {
      set pin_name [get_full_name $pin]
      with_output_to_variable text [list report_arrival -digits 4 $pin]
      if {![regexp "\\($name \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> early late fall_early fall_late]} {
        give_up "no arrival of $name at $pin_name"
      }
      if {$early eq "---"} {
        set early $fall_early
        set late $fall_late
      }
      if {$early eq "---"} {
        give_up "no arrival of $name at $pin_name"
      }
      dict set reached $pin_name 1
      set mean [expr {($early + $late) / 2.0}]
      lappend latencies [list $mean $pin_name]
      puts $channel [format "%s %.4f %.4f %s" $name $early $late $pin_name]
      if {$late > [lindex $insertion 0]} {
        set insertion [list $late $pin_name]
      }
      if {[get_property [get_property $pin instance] ref_name] eq $bank_master} {
        lappend banks $mean
      }
    }
    if {![llength $latencies]} {
      give_up "found no sink of $name"
    }
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] earliest earliest_pin
    lassign [lindex $latencies end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    progress [format "%s reaches %d sinks, %d of them banks" $name [llength $latencies] [llength $banks]]
    puts [format "flat: %s earliest %.3f ns at %s" $name $earliest $earliest_pin]
    puts [format "flat: %s latest %.3f ns at %s" $name $latest $latest_pin]
    puts [format "flat: %s latest late arrival %.3f ns at %s" $name {*}$insertion]
    if {[llength $banks]} {
      puts [format "flat: %s banks %.3f to %.3f ns" $name [tcl::mathfunc::min {*}$banks] [tcl::mathfunc::max {*}$banks]]
    }
    judge insertion_${name}_ns [format %.3f [lindex $insertion 0]] [expr {[lindex $insertion 0] <= $insertion_limit}] \
      "at most $insertion_limit"
    judge skew_${name}_ns [format %.3f $skew] [expr {$skew <= $skew_limit}] "at most $skew_limit"
  }
  close $channel
  # Leave out the spare flops, whose clock pins are tied low on purpose
  set unreached {}
  set spares 0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $reached $name]} {
      continue
    }
    if {[regexp {(^|/)spare_[0-9]+_flop_[0-9]+/CLK$} $name]} {
      incr spares
      continue
    }
    lappend unreached $name
  }
  progress "$spares spare flops with tied clocks left out"
  if {[llength $unreached]} {
    give_up "[llength $unreached] register clock pins see no clock: [lrange $unreached 0 3]"
  }
  progress "measured the clocks at [dict size $reached] sinks"
}

# Report the worst paths in no class
report_unclassified flat

# Give the verdict
if {$misses} {
  puts "flat: $prefix failed, $misses misses and $excused pending"
  exit 1
}
if {$excused} {
  puts "flat: $prefix open, $excused misses pending"
} else {
  puts "flat: $prefix passed"
}
