# Floorplan procedures of both levels

# Cell area as placed, with every flop counted as its scan twin
proc placed_cell_area {block} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set scan_master [$db findMaster [regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp]]
    if {$scan_master ne "NULL"} {
      set master $scan_master
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Rounds a length in microns up to a whole number of steps
proc round_up {length step} {
  return [expr {ceil($length / $step - 1e-6) * $step}]
}

# Blocks placement in every channel between two macros that is narrower than limit
proc block_narrow_channels {block limit args} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set limit_dbu [expr {round($limit * $dbu)}]
  set count 0
  foreach a $boxes {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $boxes {
      lassign $b bx0 by0 bx1 by1
      set region {}
      # b east of a, or b north of a, with the two facing each other
      set y0 [expr {max($ay0, $by0)}]
      set y1 [expr {min($ay1, $by1)}]
      if {$bx0 > $ax1 && $bx0 - $ax1 < $limit_dbu && $y1 > $y0} {
        set region [list $ax1 $y0 $bx0 $y1]
      }
      set x0 [expr {max($ax0, $bx0)}]
      set x1 [expr {min($ax1, $bx1)}]
      if {$by0 > $ay1 && $by0 - $ay1 < $limit_dbu && $x1 > $x0} {
        set region [list $x0 $ay1 $x1 $by0]
      }
      if {[llength $region]} {
        create_blockage -region [lmap value $region {expr {double($value) / $dbu}}] {*}$args
        incr count
      }
    }
  }
  return $count
}
