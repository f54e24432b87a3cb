# Bank enable paths of the partition before layout

source flow/common/kit.tcl

# Choose the database
# STAGE synth times the synthesized netlist with ideal wires, and STAGE place the placed database on estimated wires.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : ""}]
if {$stage ni {synth place}} {
  puts "enable-timing: STAGE must be synth or place"
  exit 1
}
set level rosario_quad
set netlist $build_dir/$level/synth/$level.v
set database $build_dir/$level/place.odb
set file [expr {$stage eq "synth" ? $netlist : $database}]
if {![file readable $file]} {
  puts "enable-timing: can't read $file"
  exit 1
}

# Read and constrain the partition at the slow corner
read_kit $level slow
if {$stage eq "synth"} {
  read_verilog $netlist
  link_design $level
} else {
  read_db $database
}
read_timing $level func
if {$stage eq "place"} {
  estimate_parasitics -placement
}
puts "enable-timing: $level $stage netlist, core period $core_period ns, slow corner, ideal clock"

# Find the data pins of the bank enable registers
# Only the D pins are timed, because the reset recovery path from rst_n has nothing to do with the enables.
set enables {}
foreach register [all_registers -cells] {
  if {[regexp {u_sampler\.(bank_men|bank_ren|bank_wen|word_held|last_address)} [get_full_name $register]]} {
    lappend enables {*}[get_pins -of_objects $register -filter "name == D"]
  }
}
if {[llength $enables] < 48} {
  puts "enable-timing: found [llength $enables] bank enable data pins, expected at least 48"
  exit 1
}

# Report the worst paths into them
set paths [find_timing_paths -to $enables -group_path_count 5 -endpoint_path_count 1 -path_delay max]
if {![llength $paths]} {
  puts "enable-timing: found no path into the bank enable registers"
  exit 1
}
foreach path $paths {
  puts [format "enable-timing: %-48s from %-40s slack %s" [get_full_name [$path pin]] \
    [get_full_name [[$path startpoint] pin]] [sta::format_time [$path slack] 3]]
}
report_checks -to $enables -path_delay max -format full_clock_expanded -fields {fanout cap slew}
puts [format "enable-timing: worst %s ns over %d registers" [sta::format_time [[lindex $paths 0] slack] 3] [llength $enables]]
