# Parasitics of one level

source [file dirname [info script]]/kit.tcl

# Choose the level and corner
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$level ni {rosario_quad rosario_bie} || $corner ni {slow typ fast}} {
  puts "parasitics: LEVEL must be rosario_quad or rosario_bie and CORNER slow, typ or fast, not '$level' and '$corner'"
  exit 1
}
set database $build_dir/$level/final.odb
if {![file readable $database]} {
  puts "parasitics: can't read $database"
  exit 1
}

# Read the final database with the flow's wire values
# These restore the technology LEF's cut resistances, which the kit's script leaves at a tenth.
read_kit $level $corner
read_db $database
set ::clock_tree_built 1
read_timing $level func

# Extract at the corner's capacitance
# The kit's rules are nominal only, so the capacitance unit is scaled to the corner as sign-off does.
set spef_dir $build_dir/$level/parasitics
if {[catch {extract_corners $spef_dir} message]} {
  puts "parasitics: $message"
  exit 1
}
set spef $spef_dir/${level}_$corner.spef
file rename -force $spef_dir/$corner.spef $spef
puts "parasitics: wrote $spef"
