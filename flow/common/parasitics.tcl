# Parasitics of one level

source [file dirname [info script]]/settings.tcl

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

# Read the final database
read_db $database

# Restore the cut resistance of the technology LEF
# The kit's wire values, which the flow reads for its estimates, leave the cuts at a tenth of the LEF's figure in the database.
set channel [open $tech_lef]
set lef [read $channel]
close $channel
set tech [ord::get_db_tech]
set cuts {}
foreach {-> name body} [regexp -all -inline -line {^LAYER (\S+)\n((?:(?!END).*\n)*)} $lef] {
  set layer [$tech findLayer $name]
  if {$layer ne "NULL" && [$layer getType] eq "CUT" && [regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
    $layer setResistance $ohms
    lappend cuts "$name $ohms"
  }
}
if {![llength $cuts]} {
  puts "parasitics: found no cut resistance in $tech_lef"
  exit 1
}
puts "parasitics: ohms a cut: [join $cuts {, }]"

# Extract with the kit's rules
extract_parasitics -ext_model_file $extraction_rules
set spef_dir $build_dir/$level/parasitics
file mkdir $spef_dir
set spef $spef_dir/${level}_$corner.spef
write_spef $spef.nominal

# Scale the capacitance to the corner
# The kit's OpenRCX rules are nominal only. The PDK's other family of rule sets puts the wire capacitance 12% below and
# above nominal on average at minimum and maximum RC, so the unit is scaled by that, as sign-off does. Resistance stays nominal.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set input [open $spef.nominal]
set output [open $spef w]
set units 0
while {[gets $input line] >= 0} {
  if {$line eq "*C_UNIT 1 PF"} {
    set line "*C_UNIT $scale PF"
    incr units
  }
  puts $output $line
  if {[string match {\*D_NET*} $line]} {
    break
  }
}
fcopy $input $output
close $input
close $output
file delete $spef.nominal
if {$units != 1} {
  puts "parasitics: $spef has no capacitance unit of 1 pF to scale"
  exit 1
}
puts "parasitics: wrote $spef, capacitance times $scale"
