# Power by group

source flow/common/kit.tcl

proc give_up {message} {
  puts "power: $message"
  puts "power: failed"
  exit 1
}

# Inputs
# POWER_RUN is one folder of the sign-off power runs. Its activity, port loads, typical wires and report are the ones
# that the power check used, so the sum below can be held to its total.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
if {$level ni {rosario_quad rosario_bie}} {
  give_up "LEVEL must be rosario_quad or rosario_bie, not '$level'"
}
if {![info exists ::env(POWER_RUN)]} {
  give_up "POWER_RUN must name a folder of the sign-off power runs"
}
set power_run $::env(POWER_RUN)
set layout $build_dir/$level/final.def
set activity_file $power_run/activity/activity.tcl
set parasitics $power_run/parasitics/typ_1p20V_25C.spef
foreach {name variable} {LAYOUT layout ACTIVITY activity_file PARASITICS parasitics} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set port_loads $power_run/power/ports.sdc
set clock_sdc $power_run/power/mode.sdc
set report $power_run/report.json
foreach file [list $layout $activity_file $parasitics $port_loads $clock_sdc $report] {
  if {![file isfile $file] || ![file readable $file]} {
    give_up "can't read $file"
  }
}

# Read a figure of a sign-off report
proc report_figure {file name} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern [format {"figures": \{[^\}]*"%s": ([-0-9.eE+]+)} $name]
  if {![regexp $pattern $text -> value]} {
    error "$file has no figure $name"
  }
  return $value
}

set check_mw [report_figure $report power_mw]
set window_ns [report_figure $report workload_ns]

# Take the partitions' figure the way the power check does at the top
# The top's own run sees each partition as a macro without power, and the check adds the larger of the partition's two
# runs for each instance.
set partition_mw 0.0
if {$level eq "rosario_bie"} {
  set partition_runs [list [file dirname $power_run]/rosario_quad_workload [file dirname $power_run]/rosario_quad_bist]
  if {[info exists ::env(PARTITION_RUNS)]} {
    set partition_runs $::env(PARTITION_RUNS)
  }
  foreach run $partition_runs {
    if {![file readable $run/report.json]} {
      give_up "can't read $run/report.json"
    }
    set run_mw [report_figure $run/report.json power_mw]
    puts [format "power: partition run %s at %.4f mW" $run $run_mw]
    set partition_mw [expr {max($partition_mw, $run_mw)}]
  }
}

# Keep to four threads beside other runs
set_thread_count 4

# Load the level at the typical corner with the power check's wires and port loads
# The layout is read as DEF, which every version of the timer reads, and a database only where LAYOUT names one.
if {[catch {
  read_kit $level typ
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_def $layout
  }
  read_spef $parasitics
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $port_loads
} message]} {
  give_up "can't load $level ($message)"
}
puts "power: $level from $layout"
puts "power: wires from $parasitics"

# Read the activity file in a safe interpreter
# The file sets one array entry a pin or port (transitions per second and the probability of a high), then applies them
# with the timer's own commands. Only the entries are taken here, and they are applied below.
proc read_activity {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set reader [interp create -safe]
  $reader eval {namespace eval ::so {}}
  foreach line $lines {
    if {[string match {set "::so::activity(*} $line]} {
      $reader eval $line
    }
  }
  set entries [$reader eval {array get ::so::activity}]
  interp delete $reader
  if {![llength $entries]} {
    error "no activity entries"
  }
  return [dict create {*}$entries]
}

if {[catch {read_activity $activity_file} activity]} {
  give_up "can't read the activity in $activity_file ($activity)"
}
puts "power: activity from $activity_file, [dict size $activity] entries"

# Apply the activity to every pin and port that it names
proc plain {name} {
  return [string map {\\ {} / .} $name]
}

set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  incr pins
  set name [plain [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [plain [get_full_name $port]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
if {!$annotated} {
  give_up "the activity in $activity_file names no pin of $level"
}
puts [format "power: activity on %d of %d pins" $annotated $pins]

# Find the clock roots that the power check's mode constraints name
set channel [open $clock_sdc]
set clock_ports {}
foreach line [split [read $channel] \n] {
  if {[regexp {^create_clock .*\[get_ports \{?([^\s\}\]]+)\}?\]} $line -> port]} {
    lappend clock_ports $port
  }
}
close $channel
if {![llength $clock_ports]} {
  give_up "$clock_sdc creates no clock on a port"
}

# Walk each clock from its port through buffers, inverters, gates and clock gates
# A cell on the way joins the clock network, and its output net is walked in turn. Registers and macros end the walk,
# and each records the number of stages in front of it.
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [plain [get_full_name $inst]] 1
}
set block [ord::get_db_block]
set clock_cells {}
set sinks {}
set fanout_one {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    give_up "clock port $port has no net"
  }
  set front [list [list [$bterm getNet] 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net depth
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [plain [$inst getName]]
        if {[$master isBlock]} {
          lappend sinks [list $port [$master getName] $depth]
          continue
        }
        set gate [string match {*lgcp*} [$master getName]]
        if {[dict exists $registers $name] && !$gate} {
          lappend sinks [list $port register $depth]
          continue
        }
        if {[dict exists $clock_cells $name]} {
          continue
        }
        set outputs {}
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend outputs [$output getNet]
          }
        }
        if {![llength $outputs]} {
          continue
        }
        dict set clock_cells $name [$master getName]
        foreach output $outputs {
          set loads 0
          foreach load [$output getITerms] {
            incr loads [$load isInputSignal]
          }
          if {$loads == 1} {
            dict set fanout_one $name [$master getName]
          }
          lappend next [list $output [expr {$depth + 1}]]
        }
      }
    }
    set front $next
  }
}

# Report the clock network's depth and single-load stages
foreach port $clock_ports {
  set kinds {}
  foreach sink $sinks {
    lassign $sink root kind depth
    if {$root ne $port} {
      continue
    }
    if {[dict exists $kinds $kind]} {
      lassign [dict get $kinds $kind] count low high
      dict set kinds $kind [list [incr count] [expr {min($low, $depth)}] [expr {max($high, $depth)}]]
    } else {
      dict set kinds $kind [list 1 $depth $depth]
    }
  }
  dict for {kind figures} $kinds {
    lassign $figures count low high
    puts [format "clock: %-10s %-32s %6d sinks, %2d to %2d stages from the port" $port $kind $count $low $high]
  }
}
set buffers_one 0
dict for {name master} $fanout_one {
  if {[regexp {_(buf|inv)_} $master]} {
    incr buffers_one
  }
}
puts [format "clock: %d cells in the clock network, %d of them drive a single load (%d buffers or inverters)" \
  [dict size $clock_cells] [dict size $fanout_one] $buffers_one]

# Sum the power of every leaf instance by group
set bank_group [expr {$level eq "rosario_quad" ? "pixel_banks" : "reference_banks"}]
set groups [list $bank_group partitions clock_network registers combinational]
foreach group $groups {
  dict set totals $group [list 0.0 0.0 0.0 0.0]
  dict set counts $group 0
}
set scene [sta::cmd_scene]
set bank_power {}
foreach inst [sta::network_leaf_instances] {
  set name [plain [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  if {$cell eq $bank_master} {
    set group $bank_group
    dict set bank_power $name $power
  } elseif {$cell eq "rosario_quad"} {
    set group partitions
  } elseif {[dict exists $clock_cells $name]} {
    set group clock_network
  } elseif {[dict exists $registers $name]} {
    set group registers
  } else {
    set group combinational
  }
  set sums {}
  foreach sum [dict get $totals $group] value $power {
    lappend sums [expr {$sum + $value}]
  }
  dict set totals $group $sums
  dict incr counts $group
}

# Print the groups in milliwatts
# A partition counts with its own run's figure, as internal power, since its breakdown is in that run.
set partitions [dict get $counts partitions]
if {$partitions} {
  lassign [dict get $totals partitions] internal switching leakage total
  set counted [expr {$partitions * $partition_mw * 1e-3}]
  dict set totals partitions [list [expr {$internal + $counted}] $switching $leakage [expr {$total + $counted}]]
}
puts [format "power: %-16s %9s %10s %10s %10s %10s %7s" group instances internal switching leakage total share]
set sum [list 0.0 0.0 0.0 0.0]
foreach group $groups {
  set sum [lmap value $sum add [dict get $totals $group] {expr {$value + $add}}]
}
set sum_total [lindex $sum 3]
foreach group $groups {
  lassign [dict get $totals $group] internal switching leakage total
  puts [format "power: %-16s %9d %10.4f %10.4f %10.5f %10.4f %6.1f%%" $group [dict get $counts $group] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] \
    [expr {100.0 * $total / $sum_total}]]
}
lassign $sum internal switching leakage total
puts [format "power: %-16s %9s %10.4f %10.4f %10.5f %10.4f" sum {} \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
puts [format "power: leakage total %.5f mW" [expr {$leakage * 1e3}]]
if {$partitions} {
  puts [format "power: %d partitions counted at %.4f mW each" $partitions $partition_mw]
}
set difference [expr {$total * 1e3 - $check_mw}]
puts [format "power: sum %.4f mW against the power check's %.4f mW, difference %+.4f mW (%+.3f%%)" \
  [expr {$total * 1e3}] $check_mw $difference [expr {100.0 * $difference / $check_mw}]]
figure power_groups_mw [format %.4f [expr {$total * 1e3}]]
figure power_check_mw [format %.4f $check_mw]
figure clock_network_share_pct [format %.2f [expr {100.0 * [lindex [dict get $totals clock_network] 3] / $sum_total}]]

# Read the bank clock pins' conditional entries from the bank's Liberty
# Each entry is a rise energy in pJ under a condition on the enables. The power check weighs it by the probability of
# the condition, with the pins taken as independent.
proc clock_pin_entries {file pin} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices "pin\\(\\s*$pin\\s*\\)" $text found]} {
    error "$file has no pin $pin"
  }
  set start [lindex $found 1]
  set end [string length $text]
  if {[regexp -indices -start $start {pin\s*\(} $text next]} {
    set end [lindex $next 0]
  }
  set body [string range $text $start $end]
  set pattern {when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([-0-9.eE+]+)\s*\)\s*;\s*\}\s*fall_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([-0-9.eE+]+)\s*\)}
  set entries {}
  foreach {-> when rise fall} [regexp -all -inline $pattern $body] {
    lappend entries [list [regsub -all {\s+} $when { }] $rise $fall]
  }
  if {![llength $entries]} {
    error "$file has no conditional entry on $pin"
  }
  return $entries
}

# Take a bank pin's activity as the run gave it, at full precision
proc pin_activity {bank pin} {
  global activity
  if {![dict exists $activity $bank.$pin]} {
    error "the activity has no entry for $bank.$pin"
  }
  return [dict get $activity $bank.$pin]
}

# Probability of a condition that is a product of pins and inverted pins
proc condition_probability {bank when} {
  set probability 1.0
  foreach literal [split $when &] {
    set literal [string trim $literal]
    set inverted [string match !* $literal]
    set duty [lindex [pin_activity $bank [string trimleft $literal !]] 1]
    set probability [expr {$probability * ($inverted ? 1.0 - $duty : $duty)}]
  }
  return $probability
}

set bank_lib [lindex [dict get $corner_libs typ] 1]
foreach clock_pin {A_CLK A_BIST_CLK} {
  if {[catch {clock_pin_entries $bank_lib $clock_pin} entries]} {
    give_up $entries
  }
  dict set clock_entries $clock_pin $entries
}
foreach {line} [dict get $clock_entries A_CLK] {
  lassign $line when rise fall
  puts [format "bank: entry %-28s rise %8.4f pJ, fall %6.4f pJ" $when $rise $fall]
}

# Weigh each bank's entries by the run's probabilities, and hold the sum to the bank's internal power
foreach bank [lsort [dict keys $bank_power]] {
  set internal [lindex [dict get $bank_power $bank] 0]
  set weighed 0.0
  foreach clock_pin {A_CLK A_BIST_CLK} {
    set edges_per_s [expr {[lindex [pin_activity $bank $clock_pin] 0] / 2.0}]
    foreach line [dict get $clock_entries $clock_pin] {
      lassign $line when rise fall
      set probability [condition_probability $bank $when]
      set watts [expr {$probability * ($rise + $fall) * 1e-12 * $edges_per_s}]
      set weighed [expr {$weighed + $watts}]
      if {$watts > 0.0} {
        puts [format "bank: %-18s %-40s P %.6f %9.4f mW" $bank $when $probability [expr {$watts * 1e3}]]
      }
    }
  }
  set line [format "bank: %-18s" $bank]
  foreach pin {A_MEN A_REN A_WEN A_BIST_MEN A_BIST_REN A_BIST_WEN} {
    set pin_probability($pin) [lindex [pin_activity $bank $pin] 1]
    append line [format " P(%s) %.6f" $pin $pin_probability($pin)]
  }
  puts $line
  set edges [expr {$window_ns * 1e-9 * [lindex [pin_activity $bank A_CLK] 0] / 2.0}]
  puts [format "bank: %-18s %.1f clock edges in the window, A_REN high on %.1f, A_BIST_REN high on %.1f" $bank $edges \
    [expr {$edges * $pin_probability(A_REN)}] [expr {$edges * $pin_probability(A_BIST_REN)}]]
  puts [format "bank: %-18s clock entries weighed %.4f mW, internal %.4f mW, other pins %.4f mW" $bank \
    [expr {$weighed * 1e3}] [expr {$internal * 1e3}] [expr {($internal - $weighed) * 1e3}]]
}

puts "power: $level done"
