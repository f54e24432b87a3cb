# Clock insertion and skew check

source flow/common/kit.tcl

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
if {$level ni {rosario_quad rosario_bie}} {
  puts "check: LEVEL must be rosario_quad or rosario_bie, not '$level'"
  exit 1
}
set database $build_dir/$level/cts.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set insertion_limit 5.1
set skew_limit 0.8
set corners {slow fast}
set misses 0

# Print a figure against its limit, and count a miss
proc judge {name value ok limit} {
  global misses
  if {$ok} {
    puts [format "check: %-34s %-14s ok (%s)" $name $value $limit]
  } else {
    puts [format "check: %-34s %-14s MISS (%s)" $name $value $limit]
    incr misses
  }
}

proc give_up {message} {
  puts "check: $message"
  puts "check: $::level failed"
  exit 1
}

# Read the database at both corners with the tree propagated
if {![file readable $database]} {
  give_up "can't read $database"
}
if {[catch {
  read_kit $level $corners
  read_db $database
  set ::clock_tree_built 1
  read_timing $level func
  set_propagated_clock [all_clocks]
} message]} {
  give_up "can't load $database ($message)"
}

# Extract the wires of a routed database, and estimate them from the placement before routing
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[$clock_net getWire] ne "NULL"} {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "check: $level from $database, wires $parasitics"

# Read the latency that a partition's view gives behind its clock pin
# The view holds its earliest and latest register as clock tree paths on clk, in tables over the slew at the pin.
proc view_latency {corner slew} {
  global quad_views
  set file $quad_views/rosario_quad_$corner.lib
  if {![file readable $file]} {
    give_up "can't read the partition view $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    give_up "$file has no clk pin"
  }
  set latency {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if {![regexp -start $start $pattern $text -> template values]} {
      give_up "$file gives no ${side}_clock_tree_path on clk"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend latency [lindex $values 0]
      continue
    }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> slews]} {
      give_up "$file has no template $template"
    }
    lappend latency [interpolate [split $slews ,] $values $slew]
  }
  return $latency
}

# Interpolate a table linearly, and hold its end values outside it
proc interpolate {axis values point} {
  if {$point <= [lindex $axis 0]} {
    return [lindex $values 0]
  }
  for {set index 1} {$index < [llength $axis]} {incr index} {
    set x1 [lindex $axis $index]
    if {$point <= $x1} {
      set x0 [lindex $axis $index-1]
      set y0 [lindex $values $index-1]
      set y1 [lindex $values $index]
      return [expr {$y0 + ($y1 - $y0) * ($point - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values end]
}

# Read the rising slew at a pin
proc rising_slew {pin corner} {
  with_output_to_variable text [list report_slews -scene $corner -digits 4 $pin]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    give_up "no slew at [get_full_name $pin] at the $corner corner"
  }
  return $slew
}

# Read the early and late rising arrival of clk at a pin
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    give_up "no arrival of clk at [get_full_name $pin] at the $corner corner"
  }
  return [list $early $late]
}

# Collect the sinks of clk: registers, latches, banks and the partitions' clock pins
# Registers on apb_clk and tap_tck are left out, since the limits hold for the core clock.
set sinks {}
set others 0
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
  if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend sinks $pin
  } else {
    incr others
  }
}
set partitions {}
set banks 0
foreach pin $sinks {
  set cell [get_property [get_property $pin instance] ref_name]
  if {$cell eq "rosario_quad"} {
    lappend partitions $pin
  } elseif {$cell eq $bank_master} {
    incr banks
  }
}
if {![llength $sinks]} {
  give_up "found no clock sinks"
}
puts "check: [llength $sinks] sinks of clk, $banks banks and [llength $partitions] partitions among them, $others sinks of other clocks left out"

# Measure insertion delay and skew at each corner
# A sink's latency is the mean of its early and late arrival, as the port budgets take it, and insertion delay is the late arrival.
foreach corner $corners {
  set earliest {1e9 none}
  set latest {-1e9 none}
  set insertion {-1e9 none}
  set bank_latencies {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    lassign [clock_arrival $pin $corner] early late
    set mean [expr {($early + $late) / 2.0}]
    set low $mean
    set high $mean
    if {$pin in $partitions} {
      lassign [view_latency $corner [rising_slew $pin $corner]] inner_min inner_max
      puts [format "check: %s %s %.3f ns at the pin, %.3f to %.3f ns inside" $corner $name $mean $inner_min $inner_max]
      set low [expr {$mean + $inner_min}]
      set high [expr {$mean + $inner_max}]
      set late [expr {$late + $inner_max}]
    }
    if {$low < [lindex $earliest 0]} {
      set earliest [list $low $name]
    }
    if {$high > [lindex $latest 0]} {
      set latest [list $high $name]
    }
    if {$late > [lindex $insertion 0]} {
      set insertion [list $late $name]
    }
    if {[get_property [get_property $pin instance] ref_name] eq $bank_master} {
      lappend bank_latencies $mean
    }
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "check: %s earliest %.3f ns at %s" $corner {*}$earliest]
  puts [format "check: %s latest %.3f ns at %s" $corner {*}$latest]
  if {[llength $bank_latencies]} {
    puts [format "check: %s banks %.3f to %.3f ns" $corner \
      [tcl::mathfunc::min {*}$bank_latencies] [tcl::mathfunc::max {*}$bank_latencies]]
  }
  judge insertion_${corner}_ns [format %.3f [lindex $insertion 0]] \
    [expr {[lindex $insertion 0] <= $insertion_limit}] "at most $insertion_limit"
  judge skew_${corner}_ns [format %.3f $skew] [expr {$skew <= $skew_limit}] "at most $skew_limit"
}

if {$misses} {
  puts "check: $level failed, $misses misses"
  exit 1
}
puts "check: $level passed"
