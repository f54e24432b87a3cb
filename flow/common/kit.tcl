# Kit and design loading

source [file dirname [info script]]/settings.tcl

# Read the kit's views for one corner or several, with the partition's views at the top
proc read_kit {level {corners slow}} {
  global tech_lef cell_lef bank_lef corner_libs quad_views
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

# Read the constraints of one mode and the kit's wire values
proc read_timing {level mode {port_drivers 1}} {
  global platform_dir
  set ::mode $mode
  set ::port_drivers $port_drivers
  read_sdc constraints/$level.sdc
  source $platform_dir/setRC.tcl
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
