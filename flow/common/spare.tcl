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

# Logic cells
# Every standard cell that carries function counts: fill, ties, antenna diodes and
# the spares themselves aside. They are counted in bins of 10 um.
set bin [expr {10 * $dbu}]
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

set logic_bins [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
  if {![is_logic_cell $inst]} {
    continue
  }
  incr logic_cells
  set box [$inst getBBox]
  dict incr logic_bins [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
}
puts "Spare reach: $logic_cells logic cells in [dict size $logic_bins] bins of 10 um"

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
set metal1_boxes {}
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
      lappend metal1_boxes [list [expr {[$shape xMin] - $metal1_spacing}] [expr {[$shape yMin] - $metal1_spacing}] \
        [expr {[$shape xMax] + $metal1_spacing}] [expr {[$shape yMax] + $metal1_spacing}]]
      incr wires
    }
  }
}
puts "Spare sites: $wires Metal1 shapes of signal nets kept out"

# Gaps less the boxes that they cross, row by row
set row_height [expr {[lindex $gaps 0 3] - [lindex $gaps 0 0]}]
set row_base [expr {[lindex $gaps 0 0] % $row_height}]

proc cut_gaps {gaps boxes} {
  set row_cuts [dict create]
  foreach box $boxes {
    lassign $box kx0 ky0 kx1 ky1
    for {set row [expr {($ky0 - $::row_base) / $::row_height}]} {$row * $::row_height + $::row_base < $ky1} {incr row} {
      dict lappend row_cuts [expr {$row * $::row_height + $::row_base}] [list $kx0 $kx1]
    }
  }
  set result {}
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
            lappend next [list $px0 [expr {$px0 + ($kx0 - $px0) / $::site_width * $::site_width}]]
          }
          if {$px1 > $kx1} {
            lappend next [list [expr {$px1 - ($px1 - $kx1) / $::site_width * $::site_width}] $px1]
          }
        }
        set pieces $next
      }
    }
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$px1 > $px0} {
        lappend result [list $y0 $px0 $px1 $y1]
      }
    }
  }
  return $result
}

# Two sets of places: fill sites clear of the keep-outs, and of those the ones that
# no Metal1 signal wire crosses
set fill_gaps [cut_gaps $gaps $keep_out]
set clean_gaps [cut_gaps $fill_gaps $metal1_boxes]
puts "Spare sites: [llength $fill_gaps] free runs in the rows, [llength $clean_gaps] clear of Metal1 wires"

# Nearest place in a set of gaps within a reach, as {distance index x}
proc nearest_place {gaps gx gy width reach} {
  set best {}
  set best_distance $reach
  set index 0
  foreach gap $gaps {
    lassign $gap y0 x0 x1 y1
    if {$x1 - $x0 >= $width && abs(($y0 + $y1) / 2.0 - $gy) < $best_distance} {
      set x [expr {min(max($gx - $width / 2.0, $x0), $x1 - $width)}]
      set x [expr {$x0 + round(($x - $x0) / $::site_width) * $::site_width}]
      set x [expr {min(max($x, $x0), $x1 - $width)}]
      set distance [expr {abs($x + $width / 2.0 - $gx) + abs(($y0 + $y1) / 2.0 - $gy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $distance $index $x]
      }
    }
    incr index
  }
  return $best
}

# A span taken out of every gap that holds it
proc take_span {gaps y x width} {
  set result {}
  foreach gap $gaps {
    lassign $gap y0 x0 x1 y1
    if {$y0 != $y || $x1 <= $x || $x0 >= $x + $width} {
      lappend result $gap
      continue
    }
    if {$x > $x0} {
      lappend result [list $y0 $x0 $x $y1]
    }
    if {$x + $width < $x1} {
      lappend result [list $y0 [expr {$x + $width}] $x1 $y1]
    }
  }
  return $result
}

# Places for a whole cluster within the spread of a point, taken from copies of
# both gap lists, or none if a cell finds no place there. Each cell prefers a site
# clear of Metal1 and else takes a fill site, whose crossing wires the router moves.
set cluster_spread [expr {round(40.0 * $dbu)}]
proc plan_cluster {gx gy {flop_reach {}}} {
  set clean $::clean_gaps
  set fill $::fill_gaps
  set places {}
  set crossed 0
  foreach {kind master_name} $::cluster_mix {
    set width [[$::db findMaster $master_name] getWidth]
    set reach $::cluster_spread
    if {$flop_reach ne "" && [string match flop* $kind]} {
      set reach $flop_reach
    }
    set place [nearest_place $clean $gx $gy $width $::cluster_spread]
    set gaps $clean
    if {$place eq ""} {
      set place [nearest_place $fill $gx $gy $width $reach]
      set gaps $fill
      incr crossed
    }
    if {$place eq ""} {
      return {}
    }
    lassign $place distance index x
    set y [lindex $gaps $index 0]
    set clean [take_span $clean $y $x $width]
    set fill [take_span $fill $y $x $width]
    lappend places $kind $master_name $x $y
  }
  return [list $places $clean $fill $crossed]
}

# Place for a tie near its loads, anywhere if need be
proc take_place {gx gy width} {
  set place [nearest_place $::clean_gaps $gx $gy $width inf]
  if {$place eq ""} {
    error "no free run of [expr {double($width) / $::dbu}] um is left for a tie"
  }
  lassign $place distance index x
  set y [lindex $::clean_gaps $index 0]
  set ::clean_gaps [take_span $::clean_gaps $y $x $width]
  set ::fill_gaps [take_span $::fill_gaps $y $x $width]
  return [list $x $y]
}

# Centres of a planned cluster's cells
proc plan_centres {places} {
  set centres {}
  foreach {kind master_name x y} $places {
    set master [$::db findMaster $master_name]
    lappend centres [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
  }
  return $centres
}

# Bins of logic cells within the reach of every cell of a cluster, judged at the
# bin's centre with 10 um kept for the cells inside the bin
set reach [expr {140 * $dbu}]
proc covered_bins {centres} {
  set xs {}
  set ys {}
  foreach {x y} $centres {
    lappend xs $x
    lappend ys $y
  }
  set found {}
  for {set bx [expr {([tcl::mathfunc::max {*}$xs] - $::reach) / $::bin}]} {$bx * $::bin <= [tcl::mathfunc::min {*}$xs] + $::reach} {incr bx} {
    for {set by [expr {([tcl::mathfunc::max {*}$ys] - $::reach) / $::bin}]} {$by * $::bin <= [tcl::mathfunc::min {*}$ys] + $::reach} {incr by} {
      if {![dict exists $::logic_bins [list $bx $by]]} {
        continue
      }
      set x [expr {($bx + 0.5) * $::bin}]
      set y [expr {($by + 0.5) * $::bin}]
      set far 0
      foreach {cx cy} $centres {
        set far [expr {max($far, abs($cx - $x) + abs($cy - $y))}]
      }
      if {$far <= $::reach} {
        lappend found [list $bx $by]
      }
    }
  }
  return $found
}

# Candidate points
# Points of a 20 um grid over the core at which a whole cluster fits within 40 um,
# each with the bins that it would cover. A flip-flop needs a run of 38 free sites,
# and such runs are few in the routed rows, so the test starts with them.
set step [expr {20 * $dbu}]
set core [$block getCoreArea]
set flop_width [[$db findMaster sg13g2_sdfrbp_1] getWidth]
set flop_runs {}
foreach gap $fill_gaps {
  lassign $gap y0 x0 x1 y1
  if {$x1 - $x0 >= $flop_width} {
    lappend flop_runs [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {($x1 - $x0) / $flop_width}]]
  }
}
set candidates {}
for {set gx [expr {[$core xMin] + $step / 2}]} {$gx < [$core xMax]} {incr gx $step} {
  for {set gy [expr {[$core yMin] + $step / 2}]} {$gy < [$core yMax]} {incr gy $step} {
    set slots 0
    foreach run $flop_runs {
      lassign $run rx ry count
      if {abs($rx - $gx) + abs($ry - $gy) <= $cluster_spread + $flop_width / 2} {
        incr slots $count
      }
    }
    if {$slots < 2} {
      continue
    }
    set plan [plan_cluster $gx $gy]
    if {$plan ne ""} {
      lappend candidates [list $gx $gy [covered_bins [plan_centres [lindex $plan 0]]]]
    }
  }
}
puts "Spare reach: [llength $candidates] points on a 20 um grid hold a whole cluster"

# Reach of the nearest whole cluster chosen so far from a bin's centre
proc cluster_reach {key} {
  lassign $key bx by
  set x [expr {($bx + 0.5) * $::bin}]
  set y [expr {($by + 0.5) * $::bin}]
  set nearest inf
  foreach entry $::chosen {
    set far 0
    foreach {cx cy} [lindex $entry 4] {
      set far [expr {max($far, abs($cx - $x) + abs($cy - $y))}]
    }
    set nearest [expr {min($nearest, $far)}]
  }
  return $nearest
}

proc take_plan {gx gy plan} {
  lassign $plan places ::clean_gaps ::fill_gaps crossed
  set centres [plan_centres $places]
  lappend ::chosen [list $gx $gy $places $crossed $centres]
  foreach key [covered_bins $centres] {
    dict unset ::uncovered $key
  }
}

set uncovered $logic_bins
set chosen {}

# Starved bins
# Where no compact cluster reaches, no run for a flip-flop lies near. Such bins
# are served first, before compact clusters take the runs nearest to them: the bin
# farthest from its nearest whole cluster gets a cluster of its own, with the gates
# near it and the flip-flops in the nearest runs, while that brings a whole cluster
# at least 30 um nearer to it.
set starved $logic_bins
foreach candidate $candidates {
  foreach key [lindex $candidate 2] {
    dict unset starved $key
  }
}
puts "Spare reach: [dict size $starved] bins of logic cells lie beyond 140 um of every compact cluster"
set stretched 0
while {[dict size $starved] > 0} {
  set worst {}
  set worst_reach -1
  foreach key [dict keys $starved] {
    set distance [cluster_reach $key]
    if {$distance > $worst_reach} {
      set worst_reach $distance
      set worst $key
    }
  }
  lassign $worst bx by
  set gx [expr {round(($bx + 0.5) * $bin)}]
  set gy [expr {round(($by + 0.5) * $bin)}]
  set plan [plan_cluster $gx $gy inf]
  set far inf
  if {$plan ne ""} {
    set far 0
    foreach {cx cy} [plan_centres [lindex $plan 0]] {
      set far [expr {max($far, abs($cx - $gx) + abs($cy - $gy))}]
    }
  }
  if {$plan eq "" || $far > $worst_reach - 30 * $dbu} {
    dict unset starved $worst
    continue
  }
  take_plan $gx $gy $plan
  incr stretched
}

# Cover
# The compact point that covers the most uncovered logic cells is taken next,
# while any point covers more. Its cluster is planned again on the sites left, and
# only what that plan covers counts.
while {[dict size $uncovered] > 0} {
  set best -1
  set best_weight 0
  set index 0
  foreach candidate $candidates {
    set weight 0
    foreach key [lindex $candidate 2] {
      if {[dict exists $uncovered $key]} {
        incr weight [dict get $uncovered $key]
      }
    }
    if {$weight > $best_weight} {
      set best_weight $weight
      set best $index
    }
    incr index
  }
  if {$best < 0} {
    break
  }
  lassign [lindex $candidates $best] gx gy
  set candidates [lreplace $candidates $best $best]
  set plan [plan_cluster $gx $gy]
  if {$plan ne ""} {
    take_plan $gx $gy $plan
  }
}
set worst_reach 0
foreach key [dict keys $logic_bins] {
  set worst_reach [expr {max($worst_reach, [cluster_reach $key])}]
}
puts [format "Spare reach: %d clusters, %d of them with their flip-flops stretched, %d bins left beyond 140 um, every bin within %.0f um of a whole cluster" \
  [llength $chosen] $stretched [dict size $uncovered] [expr {$worst_reach / $dbu}]]

# Clusters, named from south-west to north-east
# Global routing is opened before the netlist changes, so that only the tie nets
# are routed again.
set_routing_layers -signal Metal2-$::env(ECO_TOP_LAYER)
global_route -start_incremental

set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set spares {}
set ties {}
set crossed_places 0
set cluster 0
foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $chosen]] {
  lassign $entry gx gy places crossed centres
  set name [format "%sc%02d" $spare_prefix $cluster]
  incr crossed_places $crossed

  set low_pins {}
  set high_pins {}
  foreach {kind master_name x y} $places {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$kind]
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
puts "Spare clusters: $cluster, [llength $spares] spare cells and [llength $ties] ties, $crossed_places spare cells on sites that Metal1 wires cross"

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
