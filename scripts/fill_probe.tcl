# Does the extractor see fill? Extract one database and print a net's capacitance and the sum over all nets
#
# LEVEL and DATABASE name what to extract, NET the net to print, and SPEF where to write the nominal SPEF. Run it on
# the final database and on scratch copies with the fill added (scripts/fill_database.tcl), floating and tied to
# ground: where the floating copy's figures equal the bare one's, the extractor does not model floating fill.

source flow/common/kit.tcl

proc give_up {message} {
  puts "fill_probe: $message"
  exit 1
}

foreach name {LEVEL DATABASE NET SPEF} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
read_kit $::env(LEVEL) slow
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_timing $::env(LEVEL) func
set block [ord::get_db_block]
set net [$block findNet $::env(NET)]
if {$net eq "NULL"} {
  give_up "the database has no net $::env(NET)"
}
puts "fill_probe: $::env(DATABASE): [llength [$block getFills]] fill shapes"
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(SPEF)

# Read the net's total and the sum of all totals from the SPEF
set channel [open $::env(SPEF)]
set names [dict create]
set sum 0.0
set nets 0
set found ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    dict set names *$index $name
  } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> key total]} {
    set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
    set sum [expr {$sum + $total}]
    incr nets
    if {[string map {\\ {}} $name] eq $::env(NET)} {
      set found $total
    }
  }
}
close $channel
if {$found eq ""} {
  give_up "the SPEF has no net $::env(NET)"
}
puts [format "fill_probe: net %s total %.6f pF; all %d nets %.3f pF" $::env(NET) $found $nets $sum]
