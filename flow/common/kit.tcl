# Kit and design loading

source [file dirname [info script]]/settings.tcl

# Read the kit's views for one corner or several, with the partition's views at the top
proc read_kit {level {corners slow}} {
  global tech_lef cell_lef bank_lef corner_libs quad_views
  set ::kit_corners $corners
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $bank_lef
  if {$level eq "rosario_bie"} {
    read_lef $quad_views/rosario_quad.lef
  }
  set several [expr {[llength $corners] > 1}]
  if {$several} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libs [dict get $corner_libs $corner]
    if {$level eq "rosario_bie"} {
      lappend libs $quad_views/rosario_quad_$corner.lib
    }
    foreach lib $libs {
      if {$several} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Read the constraints of one mode and the wire values
proc read_timing {level mode {port_drivers 1}} {
  set ::mode $mode
  set ::port_drivers $port_drivers
  read_sdc constraints/$level.sdc
  set_wire_values
}

# Read the cut resistances of the technology LEF, in ohms
proc lef_cut_resistances {} {
  global tech_lef
  set channel [open $tech_lef]
  set lef [read $channel]
  close $channel
  set cuts {}
  foreach {-> name body} [regexp -all -inline -line {^LAYER (\S+)\n((?:(?!END).*\n)*)} $lef] {
    if {[regexp -line {^\s*TYPE\s+CUT\s*;} $body] && [regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
      dict set cuts $name $ohms
    }
  }
  if {![dict size $cuts]} {
    error "found no cut resistance in $tech_lef"
  }
  return $cuts
}

# Set the wire values for estimates and extraction at each loaded corner
# The kit's script sets the cuts to a tenth of the LEF's resistance, and extraction takes them from the database, so the
# LEF's values are put back. Capacitance is scaled to each corner as sign-off extracts it. Layers that the kit's script
# leaves out take the LEF's sheet values.
proc set_wire_values {} {
  global platform_dir kit_corners corner_cap_scale
  set tech [ord::get_db_tech]
  set several [expr {[llength $kit_corners] > 1}]
  set channel [open $platform_dir/setRC.tcl]
  set kit_lines [lsearch -all -inline -regexp [split [read $channel] \n] {^\s*set_(layer|wire)_rc\s}]
  close $channel

  # Collect the kit's values and the LEF's for the other routing layers
  set values {}
  set given {}
  foreach line $kit_lines {
    set options [lrange $line 1 end]
    if {"-via" in $options} {
      continue
    }
    lappend values [lindex $line 0] $options
    set index [lsearch -exact $options -layer]
    if {$index >= 0} {
      lappend given [lindex $options $index+1]
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getName] in $given} {
      continue
    }
    set width [expr {[$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    set resistance [sta::resistance_sta_ui [expr {[$layer getResistance] / $width}]]
    set capacitance [sta::capacitance_sta_ui [expr {1e-12 * ([$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance])}]]
    lappend values set_layer_rc [list -layer [$layer getName] -resistance $resistance -capacitance $capacitance]
  }

  # Scale the capacitance of each corner
  foreach corner $kit_corners {
    set scale [dict get $corner_cap_scale $corner]
    foreach {command options} $values {
      set index [expr {[lsearch -exact $options -capacitance] + 1}]
      lset options $index [expr {[lindex $options $index] * $scale}]
      if {$several} {
        lappend options -corner $corner
      }
      $command {*}$options
    }
  }

  # Put the LEF's cut resistance into the estimates and the database
  dict for {name ohms} [lef_cut_resistances] {
    set_layer_rc -via $name -resistance [sta::resistance_sta_ui $ohms]
    [$tech findLayer $name] setResistance $ohms
  }
}

# Extract the routed wires and time each loaded corner on its own copy
# The extraction rules are nominal, so each corner's copy of the SPEF carries its scale in the capacitance unit.
proc extract_corners {folder} {
  global extraction_rules kit_corners corner_cap_scale
  file mkdir $folder
  extract_parasitics -ext_model_file $extraction_rules
  set nominal $folder/nominal.spef
  write_spef $nominal
  foreach corner $kit_corners {
    set spef $folder/$corner.spef
    set scale [dict get $corner_cap_scale $corner]
    set input [open $nominal]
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
    if {$units != 1} {
      error "$nominal has no capacitance unit of 1 pF to scale"
    }
    if {[llength $kit_corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
    puts "parasitics: $corner corner at $scale times the nominal capacitance"
  }
  file delete $nominal
}

# Cut tracks on the cells' grid
# The kit's own tracks miss the cell pins on Metal1 to Metal5, so these layers take the site pitch across and the row pitch along.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Print a figure in the one form that the logs and the run table use
proc figure {name value} {
  puts [format "figure %-32s %s" $name $value]
}

# Round a length to the grid that the grid builder accepts
proc snap {value {grid 0.01}} {
  return [expr {round($value / $grid) * $grid}]
}
