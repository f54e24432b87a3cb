# Slew and load margin check

source flow/common/kit.tcl
source flow/common/report.tcl

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
if {$level ni {rosario_quad rosario_bie}} {
  puts "check: LEVEL must be rosario_quad or rosario_bie, not '$level'"
  exit 1
}
set database $build_dir/$level/final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set parasitics $build_dir/$level/parasitics
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
set corners {slow typ fast}
set misses 0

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

# Read the level at every extracted corner
if {![file readable $database]} {
  give_up "can't read $database"
}
if {[catch {
  read_kit $level $corners
  read_db $database
  set ::clock_tree_built 1
  read_timing $level func
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    set spef $parasitics/${level}_$corner.spef
    if {![file readable $spef]} {
      error "can't read $spef"
    }
    read_spef -corner $corner $spef
  }
} message]} {
  give_up "can't load $level ($message)"
}
puts "check: $level from $database, wires from $parasitics"

# Judge the worst share of each limit, and print the ten worst pins
set slew_margin [dict get $design_repair_margins -slew_margin]
set load_margin [dict get $design_repair_margins -cap_margin]
foreach {kind figure_name margin unit} [list slew slew_share_pct $slew_margin ns capacitance load_share_pct $load_margin pF] {
  if {[catch {limit_shares $kind $margin} shares]} {
    give_up $shares
  }
  if {![llength $shares]} {
    give_up "no pin has a $kind limit"
  }
  set bound [expr {100.0 - $margin}]
  set worst [lindex $shares 0 0]
  judge $figure_name [format %.1f $worst] [expr {$worst <= $bound}] "at most $bound"
  foreach row [lrange $shares 0 9] {
    lassign $row share pin limit value
    puts [format "check:   %-48s %8.4f of %8.4f %s  %5.1f%%" $pin $value $limit $unit $share]
  }
}

if {$misses} {
  puts "check: $level failed, $misses misses"
  exit 1
}
puts "check: $level passed"
