# Spare cell clusters in the free sites of the routed database

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl

read_db $results/eco.odb
set ::clock_tree_built 1
read_modes $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster mix
# Two MUX2 rather than one, so that both flip-flops of a cluster can take a load
# enable without a second cluster.
set cluster_mix {
  flop0 sg13g2_sdfrbp_1  flop1 sg13g2_sdfrbp_1
  mux0 sg13g2_mux2_1     mux1 sg13g2_mux2_1
  nand0 sg13g2_nand2_1   nand1 sg13g2_nand2_1
  nor0 sg13g2_nor2_1     nor1 sg13g2_nor2_1
  inv0 sg13g2_inv_1      inv1 sg13g2_inv_1
  aoi sg13g2_a21oi_1     oai sg13g2_o21ai_1
  xor sg13g2_xor2_1      buf sg13g2_buf_2
}
set tie_high_pins {RESET_B}
set tie_fanout 8
set spare_prefix spare_

# Grid
# A checkerboard lattice of pitch p puts every point within p (Manhattan) of a
# lattice point. The cluster's cells spread up to about 25 um from their point,
# so a pitch of 125 um keeps every logic cell within 150 um of a whole cluster.
set pitch [expr {[info exists ::env(SPARE_PITCH)] ? $::env(SPARE_PITCH) : 125.0}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

proc is_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  if {[string match sg13g2_fill_* $name] || [string match sg13g2_tie* $name] || $name eq "sg13g2_antennanp"} {
    return 0
  }
  return [expr {![string match $::spare_prefix* [$inst getName]]}]
}

# Nearest lattice point, by rounding both diagonal coordinates to an even number
proc lattice_point {x y} {
  set u [expr {($x - $::core_x0) / $::pitch}]
  set v [expr {($y - $::core_y0) / $::pitch}]
  set a [expr {2 * round(($u + $v) / 2.0)}]
  set b [expr {2 * round(($u - $v) / 2.0)}]
  return [list [expr {($a + $b) / 2}] [expr {($a - $b) / 2}]]
}

set points {}
set logic_cells 0
foreach inst [$block getInsts] {
  if {![is_logic_cell $inst]} {
    continue
  }
  incr logic_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict incr points [lattice_point $x $y]
}
puts [format "Spare grid: %d logic cells, pitch %.1f um, %d lattice points hold logic cells" \
  $logic_cells $pitch [dict size $points]]

# Free sites
# Fill cells mark every free site of the routed rows. Blockages, which keep the
# channels free, and the repeater stations of the feedthrough corridor take none.
set keep_out {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set station_property [odb::dbStringProperty_find $block repeater_stations]
if {$station_property ne "NULL"} {
  foreach station [$station_property getValue] {
    lappend keep_out [lmap value $station {expr {round($value * $dbu)}}]
  }
}

set fillers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend fillers [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] $inst]
  }
}
set fillers [lsort -integer -index 0 [lsort -integer -index 1 $fillers]]

# A gap is a run of abutting fill cells in one row: {y0 x0 x1 y1 orient}
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orient [$box yMin] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gaps {}
set open {}
foreach filler $fillers {
  lassign $filler y0 x0 x1 y1
  if {[llength $open] && [lindex $open 0] == $y0 && [lindex $open 2] == $x0} {
    lset open 2 $x1
  } else {
    if {[llength $open]} {
      lappend gaps $open
    }
    set open [list $y0 $x0 $x1 $y1]
  }
}
lappend gaps $open

# Metal1 of the routed signal nets
# A spare's own Metal1 would short or crowd a signal wire that crosses its site,
# and the router would then move that wire, so such sites are kept out too.
set metal1_spacing [expr {round(0.18 * $dbu)}]
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  $shape_iterator begin [$net getWire]
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[$shape getVia] getBottomLayer] : [$via getBottomLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getName] eq "Metal1"} {
      lappend keep_out [list [expr {[$shape xMin] - $metal1_spacing}] [expr {[$shape yMin] - $metal1_spacing}] \
        [expr {[$shape xMax] + $metal1_spacing}] [expr {[$shape yMax] + $metal1_spacing}]]
      incr wires
    }
  }
}
puts "Spare sites: $wires Metal1 shapes of signal nets kept out"

# Cut the keep-outs out of the gaps, row by row
set row_height [expr {[lindex $gaps 0 3] - [lindex $gaps 0 0]}]
set row_base [expr {[lindex $gaps 0 0] % $row_height}]
set row_cuts [dict create]
foreach area $keep_out {
  lassign $area kx0 ky0 kx1 ky1
  for {set row [expr {($ky0 - $row_base) / $row_height}]} {$row * $row_height + $row_base < $ky1} {incr row} {
    dict lappend row_cuts [expr {$row * $row_height + $row_base}] [list $kx0 $kx1]
  }
}
set cut_gaps {}
foreach gap $gaps {
  lassign $gap y0 x0 x1 y1
  set pieces [list [list $x0 $x1]]
  if {[dict exists $row_cuts $y0]} {
    foreach cut [dict get $row_cuts $y0] {
      lassign $cut kx0 kx1
      set next {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if {$px1 <= $kx0 || $px0 >= $kx1} {
          lappend next $piece
          continue
        }
        if {$px0 < $kx0} {
          lappend next [list $px0 [expr {$px0 + ($kx0 - $px0) / $site_width * $site_width}]]
        }
        if {$px1 > $kx1} {
          lappend next [list [expr {$px1 - ($px1 - $kx1) / $site_width * $site_width}] $px1]
        }
      }
      set pieces $next
    }
  }
  foreach piece $pieces {
    lassign $piece px0 px1
    if {$px1 > $px0} {
      lappend cut_gaps [list $y0 $px0 $px1 $y1]
    }
  }
}
set gaps $cut_gaps
puts "Spare sites: [llength $gaps] free runs in the rows"

# Nearest free place for a cell of the given width, which is taken out of its gap
proc take_place {gx gy width} {
  set best {}
  set best_distance inf
  set index 0
  foreach gap $::gaps {
    lassign $gap y0 x0 x1 y1
    if {$x1 - $x0 >= $width && abs(($y0 + $y1) / 2.0 - $gy) < $best_distance} {
      set x [expr {min(max($gx - $width / 2.0, $x0), $x1 - $width)}]
      set x [expr {$x0 + round(($x - $x0) / $::site_width) * $::site_width}]
      set x [expr {min(max($x, $x0), $x1 - $width)}]
      set distance [expr {abs($x + $width / 2.0 - $gx) + abs(($y0 + $y1) / 2.0 - $gy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $index $x]
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "no free run of [expr {double($width) / $::dbu}] um is left for a spare cell"
  }
  lassign $best index x
  lassign [lindex $::gaps $index] y0 x0 x1 y1
  set pieces {}
  if {$x > $x0} {
    lappend pieces [list $y0 $x0 $x $y1]
  }
  if {$x + $width < $x1} {
    lappend pieces [list $y0 [expr {$x + $width}] $x1 $y1]
  }
  set ::gaps [lreplace $::gaps $index $index {*}$pieces]
  return [list $x $y0]
}

# Clusters
# Global routing is opened before the netlist changes, so that only the tie nets
# are routed again.
set_routing_layers -signal Metal2-$::env(ECO_TOP_LAYER)
global_route -start_incremental

set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set spares {}
set ties {}
set cluster 0
foreach point [lsort -dictionary [dict keys $points]] {
  lassign $point i j
  set gx [expr {round(($core_x0 + $i * $pitch) * $dbu)}]
  set gy [expr {round(($core_y0 + $j * $pitch) * $dbu)}]
  set name [format "%sc%02d" $spare_prefix $cluster]

  set low_pins {}
  set high_pins {}
  foreach {kind master_name} $cluster_mix {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    lassign [take_place $gx $gy [$master getWidth]] x y
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] in $tie_high_pins} {
        lappend high_pins [$inst findITerm [$mterm getName]]
      } else {
        lappend low_pins [$inst findITerm [$mterm getName]]
      }
    }
  }

  # Ties
  # Low inputs share a tie of at most eight loads, the resets one tie high.
  set groups {}
  for {set first 0} {$first < [llength $low_pins]} {incr first $tie_fanout} {
    lappend groups $tie_low [lrange $low_pins $first [expr {$first + $tie_fanout - 1}]]
  }
  lappend groups $tie_high $high_pins
  set tie_index 0
  foreach {master pins} $groups {
    set tie [odb::dbInst_create $block $master ${name}_tie$tie_index]
    set net [odb::dbNet_create $block ${name}_constant$tie_index]
    set sx 0
    set sy 0
    foreach pin $pins {
      set box [[$pin getInst] getBBox]
      incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign [take_place [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}] [$master getWidth]] x y
    $tie setOrient [dict get $row_orient $y]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    [$tie findITerm [expr {$master eq $tie_low ? "L_LO" : "L_HI"}]] connect $net
    foreach pin $pins {
      $pin connect $net
    }
    lappend ties $tie
    incr tie_index
  }
  incr cluster
}
puts "Spare clusters: $cluster, [llength $spares] spare cells and [llength $ties] ties"

# Fill under the new cells goes, and the rest of each gap is filled again
set row_fill [dict create]
foreach filler $fillers {
  lassign $filler y0 x0 x1 y1 inst
  dict lappend row_fill $y0 [list $x0 $x1 $inst]
}
set removed 0
foreach inst [concat $spares $ties] {
  set box [$inst getBBox]
  set row [$box yMin]
  set kept {}
  foreach filler [dict get $row_fill $row] {
    lassign $filler x0 x1 filler_inst
    if {$x1 > [$box xMin] && $x0 < [$box xMax]} {
      odb::dbInst_destroy $filler_inst
      incr removed
    } else {
      lappend kept $filler
    }
  }
  dict set row_fill $row $kept
}
puts "Spare fill: $removed fill cells removed"
filler_placement -prefix FILLER_SPARE_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Spare gates are kept from optimization. The flip-flops stay free, since a kept
# flip-flop stops the tree builder in any later stage.
foreach inst $spares {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Tie nets alone
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $results/reports/spare_drc.rpt -verbose 1
check_antennas -report_file $results/reports/spare_antennas.rpt

write_db $results/spare.odb
write_def $results/spare.def
