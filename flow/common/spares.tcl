# Spare cells

# Find the free row point nearest a target, in database units
# Rows are cut around the banks and trimmed to the spine, so a point on a row is one that the placer can legalize.
proc nearest_row_point {x y} {
  set best ""
  set best_distance Inf
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - 20000)}]
    set py [$box yMin]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  if {$best eq ""} {
    error "the block has no rows for spare cells"
  }
  return $best
}

# Add one group of spare cells at a point, inputs tied low and outputs open
# Each tie cell drives at most the kit's fanout limit, and the cells and nets are kept from every later repair.
proc add_spare_group {index x y} {
  global spare_group kit_max_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ties {}
  set tie_loads $kit_max_fanout
  set cells 0
  set offset 0
  foreach {kind master count} $spare_group {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_${kind}_$copy]
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [[$inst getMaster] getWidth]}]
      incr cells
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$tie_loads >= $kit_max_fanout} {
          set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${index}_tie_[expr {[llength $ties] / 2}]]
          $tie setLocation [expr {$x + $offset}] $y
          $tie setPlacementStatus PLACED
          set offset [expr {$offset + [[$tie getMaster] getWidth]}]
          set tie_net [odb::dbNet_create $block spare_${index}_low_[expr {[llength $ties] / 2}]]
          [$tie findITerm L_LO] connect $tie_net
          lappend ties $tie $tie_net
          set tie_loads 0
          incr cells
        }
        $iterm connect $tie_net
        incr tie_loads
      }
      $inst setDoNotTouch 1
    }
  }
  foreach {tie net} $ties {
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
  }
  return $cells
}

# Spread the groups evenly over the rows' extent, on a grid of columns and rows
proc add_spare_cells {columns rows} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
    set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
    set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
    set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
  }
  set cells 0
  set groups 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round(($x0 + ($column + 0.5) * ($x1 - $x0) / $columns) * $dbu)}]
      set y [expr {round(($y0 + ($row + 0.5) * ($y1 - $y0) / $rows) * $dbu)}]
      lassign [nearest_row_point $x $y] px py
      incr cells [add_spare_group $groups $px $py]
      puts [format "spares: group %d at (%.1f, %.1f)" $groups [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
      incr groups
    }
  }
  figure spare_groups $groups
  figure spare_cells $cells
}

# Fix the spare cells where the legalizer put them, so that no later step moves them
proc fix_spare_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}
