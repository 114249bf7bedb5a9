# Floorplan procedures and settings of both levels

set target_utilization 0.56
set strip_aspect 5.0

# Grid of both levels
# Sites and rows come from the cells' CoreSite. Every die keeps a margin of ten
# sites across and one row along the rows, macros a halo of the same size, and
# the top adds the turn-back margin west of band 0 and a channel east of each copy.
proc strip_grid {} {
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
      set width [expr {double([$site getWidth]) / $dbu}]
      set height [expr {double([$site getHeight]) / $dbu}]
      return [dict create site_width $width row_height $height \
        margin_x [expr {10 * $width}] margin_y $height halo_x [expr {10 * $width}] halo_y $height \
        west_margin [expr {80 * $width}] channel [expr {40 * $width}]]
    }
  }
  error "no library holds CoreSite"
}

# Area of a master in um2, a flop counted as its scan twin when scan is true
proc master_area {master scan} {
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  if {$scan} {
    set scan_master [$db findMaster [regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp]]
    if {$scan_master ne "NULL"} {
      set master $scan_master
    }
  }
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cell area of the linked design, macros and blocks aside
proc placed_cell_area {block {scan 1}} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [master_area $master $scan]}]
    }
  }
  return $area
}

# Cell area of another level's netlist, read from its file, with flops as their
# scan twins when scan is true; hardened blocks named in skip count nothing
proc netlist_cell_area {path skip {scan 1}} {
  set db [ord::get_db]
  set stream [open $path r]
  set area 0.0
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s+(\S+)\s+\\?\S+\s+\($} $line -> name] || $name in {module input output inout wire assign}} {
      continue
    }
    if {$name in $skip} {
      continue
    }
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      close $stream
      error "$path instantiates $name, which no LEF read here holds"
    }
    if {![$master isBlock]} {
      set area [expr {$area + [master_area $master $scan]}]
    }
  }
  close $stream
  return $area
}

# Width of the top's region east of the copies: its cells at the target
# utilization plus its two SRAM rows with their halos, spread over the copies'
# height, and never narrower than two SRAMs side by side
proc top_region_width {cell_area sram_width sram_height height} {
  set grid [strip_grid]
  dict with grid {}
  set span [expr {2 * $sram_width + 2 * $halo_x}]
  set area [expr {$cell_area / $::target_utilization + 2 * $span * ($sram_height + $halo_y)}]
  return [round_up [expr {max($area / $height, $span)}] [expr {10 * $site_width}]]
}

# Core utilization as the flow defines it: the cell area of the netlist that
# enters the floorplan over the area of the free rows. The second figure counts
# every flop as the scan twin that the next stage swaps in.
proc report_core_utilization {block cell_area scan_area} {
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  puts [format "Core utilization %.1f%%: netlist cells %.0f um2 over free rows %.0f um2 (%.1f%% with scan flops)" \
    [expr {100 * $cell_area / $row_area}] $cell_area $row_area [expr {100 * $scan_area / $row_area}]]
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
