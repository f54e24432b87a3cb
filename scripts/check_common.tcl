# Shared parts of the layout checks

source flow/common/settings.tcl
source flow/common/scan.tcl

# Choose the level and its database
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
if {$level ni {rosario_quad rosario_bie}} {
  puts "check: LEVEL must be rosario_quad or rosario_bie, not '$level'"
  exit 1
}
set database $build_dir/$level/$check_stage.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set misses 0

# Read the pending list, whose project rows excuse a known miss by the key PREFIX.LEVEL.FIGURE
set pending_keys {}
if {[file readable signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] \n] {
    lappend pending_keys [lindex [split [string trim $line]] 0]
  }
  close $channel
}

# Print a figure against its limit, and count a miss
proc judge {name value ok limit} {
  global misses level pending_keys check_prefix
  if {$ok} {
    puts [format "check: %-34s %-14s ok (%s)" $name $value $limit]
  } elseif {"$check_prefix.$level.$name" in $pending_keys} {
    puts [format "check: %-34s %-14s pending (%s)" $name $value $limit]
  } else {
    puts [format "check: %-34s %-14s MISS (%s)" $name $value $limit]
    incr misses
  }
}

# Read the level's database, and stop if it can't be read or holds no design
if {![file readable $database] || [catch {read_db $database} message]} {
  puts "check: can't read $database"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check: $database holds no design"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $level from $database"

# Convert database units to micrometres
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}
