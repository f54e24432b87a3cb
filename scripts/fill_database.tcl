# Carry the representative fill into a scratch copy of a level's final database
#
# LEVEL is rosario_quad or rosario_bie, SOURCE the final database, SHAPES the boxes from scripts/fill_shapes.py, and
# TARGET the scratch database to write. FILL_AS says how the extractor is to see the fill:
#   floating  each box as a fill shape of the database, unconnected
#   ground    each box as a special wire of the level's ground net, the pessimistic case where the extractor can't
#             model floating fill
# The scratch database is never handed off and sign-off never reads it.

source flow/common/kit.tcl

proc give_up {message} {
  puts "fill_database: $message"
  exit 1
}

foreach name {LEVEL SOURCE SHAPES TARGET FILL_AS} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set level $::env(LEVEL)
set fill_as $::env(FILL_AS)
if {$level ni {rosario_quad rosario_bie} || $fill_as ni {floating ground}} {
  give_up "LEVEL must be rosario_quad or rosario_bie and FILL_AS floating or ground"
}
foreach file [list $::env(SOURCE) $::env(SHAPES)] {
  if {![file readable $file]} {
    give_up "can't read $file"
  }
}

read_kit $level slow
read_db $::env(SOURCE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The ground net takes the boxes as one special wire of its own
if {$fill_as eq "ground"} {
  set ground [$block findNet VSS]
  if {$ground eq "NULL"} {
    give_up "the database has no net VSS"
  }
  set swire [odb::dbSWire_create $ground ROUTED]
}

# Add each box
set layers [dict create]
set counts [dict create]
set channel [open $::env(SHAPES)]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[llength $line] != 5 || ![string is integer -strict [lindex $line 1]]} {
    give_up "can't read line $line_number of $::env(SHAPES): '$line'"
  }
  lassign $line name x1 y1 x2 y2
  if {![dict exists $layers $name]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      give_up "the technology has no layer $name (line $line_number)"
    }
    dict set layers $name $layer
    dict set counts $name 0
  }
  set layer [dict get $layers $name]
  if {$fill_as eq "floating"} {
    odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 FILLWIRE
  }
  dict incr counts $name
}
close $channel
if {$line_number == 0} {
  give_up "$::env(SHAPES) holds no box"
}
dict for {name count} $counts {
  puts [format "fill_database: %-10s %9d boxes" $name $count]
}
write_db $::env(TARGET)
puts "fill_database: wrote $::env(TARGET) with $line_number boxes as $fill_as fill"
