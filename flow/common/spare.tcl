# Spare clusters on a grid, fixed in the rows before placement

set spare_reach 150.0
set spare_prefix spare_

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

set spare_db [ord::get_db]
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# Ties of a cluster
# Low inputs share ties of at most eight loads, evenly, and the resets one tie high.
set low_inputs 0
foreach {kind master_name} $cluster_mix {
  foreach mterm [[$spare_db findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni $tie_high_pins} {
      incr low_inputs
    }
  }
}
set cluster_cells $cluster_mix
set low_ties [expr {($low_inputs + $tie_fanout - 1) / $tie_fanout}]
for {set index 0} {$index < $low_ties} {incr index} {
  lappend cluster_cells tie$index sg13g2_tielo
}
lappend cluster_cells tie$low_ties sg13g2_tiehi

# Rows
# Free spans of each row height, less every blockage: the channels, and in the
# partition the corridor's repeater stations. SRAM halos hold no rows.
set row_step 0
set row_orient [dict create]
set row_spans [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  set row_step [$box dy]
  set site_step [[$row getSite] getWidth]
  set site_origin [expr {[$box xMin] % $site_step}]
  dict set row_orient [$box yMin] [$row getOrient]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Rows of the level's own logic
# Where a region holds the logic, as in the top, only its rows need spares. The
# top's west margin keeps the ties of band 0's unused inputs and nothing else.
set region_boxes {}
foreach region [$spare_block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $region_boxes]} {
  dict for {y spans} $row_spans {
    set kept {}
    foreach box $region_boxes {
      lassign $box x0 y0 x1 y1
      if {$y < $y0 || $y + $row_step > $y1} {
        continue
      }
      foreach span $spans {
        lassign $span a b
        if {min($b, $x1) > max($a, $x0)} {
          lappend kept [list [expr {max($a, $x0)}] [expr {min($b, $x1)}]]
        }
      }
    }
    if {[llength $kept]} {
      dict set row_spans $y $kept
    } else {
      dict unset row_spans $y
    }
  }
}
set row_ys [lsort -integer [dict keys $row_spans]]

# Span list less one box in x
proc cut_spans {spans x0 x1} {
  set result {}
  foreach span $spans {
    lassign $span a b
    if {$b <= $x0 || $a >= $x1} {
      lappend result $span
      continue
    }
    if {$a < $x0} {
      lappend result [list $a $x0]
    }
    if {$b > $x1} {
      lappend result [list $x1 $b]
    }
  }
  return $result
}

set free_spans $row_spans
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  foreach y $row_ys {
    if {$y < [$box yMax] && $y + $row_step > [$box yMin]} {
      dict set free_spans $y [cut_spans [dict get $free_spans $y] [$box xMin] [$box xMax]]
    }
  }
}

# Cluster shapes
# The cells of a cluster, ties included, are packed into a block of 2 to 8 rows,
# each row as short as the flip-flops allow. A shape is {width height radius
# cells}, with every cell as {kind master row x}. The radius is the largest
# Manhattan distance from the block's centre to a cell's centre.
proc cluster_shape {rows} {
  set widths {}
  foreach {kind master_name} $::cluster_cells {
    lappend widths [list $kind $master_name [[$::spare_db findMaster $master_name] getWidth]]
  }
  set widths [lsort -integer -decreasing -index 2 $widths]
  set total 0
  foreach item $widths {
    incr total [lindex $item 2]
  }
  set capacity [expr {max([lindex $widths 0 2], ($total + $rows - 1) / $rows)}]
  while 1 {
    set fill [lrepeat $rows 0]
    set cells {}
    set fits 1
    foreach item $widths {
      lassign $item kind master_name width
      set row [lsearch -exact $fill [tcl::mathfunc::min {*}$fill]]
      if {[lindex $fill $row] + $width > $capacity} {
        set fits 0
        break
      }
      lappend cells [list $kind $master_name $row [lindex $fill $row] $width]
      lset fill $row [expr {[lindex $fill $row] + $width}]
    }
    if {$fits} {
      break
    }
    incr capacity $::site_step
  }
  set width [tcl::mathfunc::max {*}$fill]
  set height [expr {$rows * $::row_step}]
  set radius 0
  foreach cell $cells {
    lassign $cell kind master_name row x cell_width
    set dx [expr {abs(2 * $x + $cell_width - $width) / 2.0}]
    set dy [expr {abs((2 * $row + 1) * $::row_step - $height) / 2.0}]
    set radius [expr {max($radius, $dx + $dy)}]
  }
  return [list $width $height $radius [lmap cell $cells {lrange $cell 0 3}]]
}

set cluster_shapes {}
for {set rows 2} {$rows <= 8} {incr rows} {
  lappend cluster_shapes [cluster_shape $rows]
}
set cluster_shapes [lsort -real -index 2 $cluster_shapes]
set least_radius [lindex $cluster_shapes 0 2]

# Grid pitch
# A point of a checkerboard grid of pitch p (points p apart in x and y, every
# other one taken) lies within p, Manhattan, of every point of the plane. A
# block centred within half a row and half a site of its grid point reaches
# every point of the plane within p + radius + 2.1 um. A whole row is allowed
# for that and for the 1 um that the sampling of the rows below keeps.
set reach_limit [expr {$spare_reach * $spare_dbu}]
set grid_pitch [expr {int(($reach_limit - $least_radius - $row_step) / $spare_dbu) * $spare_dbu}]
lassign [lindex $cluster_shapes 0] width height
puts [format "Spare grid: %d cells a cluster with %d ties, at best a block of %.2f x %.2f um with radius %.2f um, pitch %.0f um" \
  [expr {[llength $cluster_cells] / 2}] [expr {$low_ties + 1}] [expr {double($width) / $spare_dbu}] \
  [expr {double($height) / $spare_dbu}] [expr {$least_radius / $spare_dbu}] [expr {double($grid_pitch) / $spare_dbu}]]

# Span of x on which a block of a given width fits in rows y .. y + rows
proc block_spans {first rows width} {
  set spans {}
  for {set index 0} {$index < $rows} {incr index} {
    set y [expr {$first + $index * $::row_step}]
    if {![dict exists $::free_spans $y]} {
      return {}
    }
    if {$index == 0} {
      set spans [dict get $::free_spans $y]
      continue
    }
    set next {}
    foreach span $spans {
      lassign $span a b
      foreach other [dict get $::free_spans $y] {
        lassign $other c d
        if {min($b, $d) > max($a, $c)} {
          lappend next [list [expr {max($a, $c)}] [expr {min($b, $d)}]]
        }
      }
    }
    set spans $next
  }
  set result {}
  foreach span $spans {
    lassign $span a b
    set a [expr {$a + (($::site_origin - $a) % $::site_step + $::site_step) % $::site_step}]
    set b [expr {$b - $width}]
    set b [expr {$b - (($b - $::site_origin) % $::site_step + $::site_step) % $::site_step}]
    if {$b >= $a} {
      lappend result [list $a $b]
    }
  }
  return $result
}

# Best place for a cluster near a point, as {cost x y shape}, where the cost is
# the distance from the point to the block's centre plus the shape's radius
proc place_cluster {px py} {
  set best {}
  set best_cost inf
  foreach shape $::cluster_shapes {
    lassign $shape width height radius
    if {$radius >= $best_cost} {
      continue
    }
    foreach y $::row_ys {
      set dy [expr {abs($y + $height / 2.0 - $py)}]
      if {$dy + $radius >= $best_cost} {
        continue
      }
      set rows [expr {$height / $::row_step}]
      foreach span [block_spans $y $rows $width] {
        lassign $span a b
        set x [expr {round($px - $width / 2.0)}]
        set x [expr {$x - (($x - $::site_origin) % $::site_step + $::site_step) % $::site_step}]
        set x [expr {min(max($x, $a), $b)}]
        set cost [expr {abs($x + $width / 2.0 - $px) + $dy + $radius}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $cost $x $y $shape]
        }
      }
    }
  }
  return $best
}

# Cell centres of a placed shape
proc cluster_centres {x y shape} {
  set centres {}
  foreach cell [lindex $shape 3] {
    lassign $cell kind master_name row offset
    set master [$::spare_db findMaster $master_name]
    lappend centres [expr {$x + $offset + [$master getWidth] / 2.0}] \
      [expr {$y + $row * $::row_step + $::row_step / 2.0}]
  }
  return $centres
}

# Points of the rows
# Logic cell centres lie on the middle line of a row. The lines are sampled every
# 2 um, and each sample keeps its distance to the nearest whole cluster. Between
# two samples that distance can rise by half a step, so the samples are held to
# the reach less 1 um.
set sample_step [expr {2 * $spare_dbu}]
set sample_limit [expr {$reach_limit - $sample_step / 2}]
set samples [dict create]
foreach y $row_ys {
  set xs {}
  foreach span [lsort -integer -index 0 [dict get $row_spans $y]] {
    lassign $span a b
    for {set x $a} {$x < $b} {incr x $sample_step} {
      lappend xs $x
    }
    lappend xs $b
  }
  dict set samples [expr {$y + $row_step / 2}] [list $xs [lrepeat [llength $xs] inf]]
}
set sample_count 0
dict for {y entry} $samples {
  incr sample_count [llength [lindex $entry 0]]
}

# Samples that a cluster would bring within reach, or with apply, the new
# distances kept. The largest Manhattan distance to a set of points is, over the
# four diagonal directions (a, b), a x + b y less the least a cx + b cy of the points.
proc cover {centres apply} {
  set lows {}
  foreach {a b} {1 1 1 -1 -1 1 -1 -1} {
    set low inf
    foreach {cx cy} $centres {
      set low [expr {min($low, $a * $cx + $b * $cy)}]
    }
    lappend lows $low
  }
  lassign $lows low_pp low_pm low_mp low_mm
  set xs [lmap {cx cy} $centres {set cx}]
  set ys [lmap {cx cy} $centres {set cy}]
  set x0 [expr {[tcl::mathfunc::max {*}$xs] - $::reach_limit}]
  set x1 [expr {[tcl::mathfunc::min {*}$xs] + $::reach_limit}]
  set y0 [expr {[tcl::mathfunc::max {*}$ys] - $::reach_limit}]
  set y1 [expr {[tcl::mathfunc::min {*}$ys] + $::reach_limit}]
  set gained 0
  dict for {y entry} $::samples {
    if {$y < $y0 || $y > $y1} {
      continue
    }
    lassign $entry xs distances
    set index 0
    set changed 0
    foreach x $xs {
      if {$x >= $x0 && $x <= $x1} {
        set distance [expr {max($x + $y - $low_pp, $x - $y - $low_pm, $y - $x - $low_mp, -$x - $y - $low_mm)}]
        set old [lindex $distances $index]
        if {$distance < $old} {
          if {$old > $::sample_limit && $distance <= $::sample_limit} {
            incr gained
          }
          if {$apply} {
            lset distances $index $distance
            set changed 1
          }
        }
      }
      incr index
    }
    if {$changed} {
      dict set ::samples $y [list $xs $distances]
    }
  }
  return $gained
}

# Block of a cluster taken out of the free spans
proc take_block {x y shape} {
  lassign $shape width height
  for {set row_y $y} {$row_y < $y + $height} {incr row_y $::row_step} {
    dict set ::free_spans $row_y [cut_spans [dict get $::free_spans $row_y] $x [expr {$x + $width}]]
  }
}

set clusters {}
proc add_cluster {plan} {
  lassign $plan cost x y shape
  set centres [cluster_centres $x $y $shape]
  cover $centres 1
  take_block $x $y $shape
  lappend ::clusters [list $x $y $shape]
}

# Grid points
# The grid starts half a pitch inside the core's south-east corner, where the
# rows are densest. A point counts where a row lies within a pitch of it, and
# its cluster takes the nearest place that a whole block fits.
set core [$spare_block getCoreArea]
set grid_x [expr {[$core xMax] - $grid_pitch / 2}]
set grid_y [expr {[$core yMin] + $grid_pitch / 2}]
set row_boxes {}
dict for {y spans} $row_spans {
  foreach span $spans {
    lappend row_boxes [list {*}$span $y [expr {$y + $row_step}]]
  }
}
set grid_points {}
for {set i [expr {-int(($grid_x - [$core xMin]) / $grid_pitch) - 1}]} {$grid_x + $i * $grid_pitch <= [$core xMax] + $grid_pitch} {incr i} {
  for {set j -1} {$grid_y + $j * $grid_pitch <= [$core yMax] + $grid_pitch} {incr j} {
    if {($i + $j) % 2} {
      continue
    }
    set px [expr {$grid_x + $i * $grid_pitch}]
    set py [expr {$grid_y + $j * $grid_pitch}]
    set near 0
    foreach box $row_boxes {
      lassign $box a b c d
      if {max($a - $px, $px - $b, 0) + max($c - $py, $py - $d, 0) <= $grid_pitch} {
        set near 1
        break
      }
    }
    if {$near} {
      set plan [place_cluster $px $py]
      if {$plan ne ""} {
        lappend grid_points [list [lindex $plan 0] $px $py]
      }
    }
  }
}

# Points whose block sits nearest to them go first. A point whose block would
# bring no row point within reach that the clusters before it left out, as where
# an SRAM pushed it aside, is left empty.
foreach point [lsort -real -index 0 $grid_points] {
  lassign $point cost px py
  set plan [place_cluster $px $py]
  if {$plan eq "" || [cover [cluster_centres {*}[lrange $plan 1 3]] 0] == 0} {
    continue
  }
  add_cluster $plan
}
set grid_clusters [llength $clusters]

# Row points still beyond reach
# Each of them, worst first, gets a cluster of its own at the nearest place.
proc worst_sample {} {
  set worst {-1 0 0}
  dict for {y entry} $::samples {
    lassign $entry xs distances
    foreach x $xs distance $distances {
      if {$distance > [lindex $worst 0]} {
        set worst [list $distance $x $y]
      }
    }
  }
  return $worst
}
while 1 {
  lassign [worst_sample] distance x y
  if {$distance <= $sample_limit} {
    break
  }
  set plan [place_cluster $x $y]
  if {$plan eq "" || [cover [cluster_centres {*}[lrange $plan 1 3]] 0] == 0} {
    error [format "no whole cluster can reach the row point (%.2f, %.2f) um, %.1f um from the nearest" \
      [expr {double($x) / $spare_dbu}] [expr {double($y) / $spare_dbu}] [expr {double($distance) / $spare_dbu}]]
  }
  add_cluster $plan
}
lassign [worst_sample] distance x y
puts [format "Spare grid: %d clusters, on %d of %d grid points and %d more; %d row points, all within %.1f um of a whole cluster (worst at %.2f, %.2f um)" \
  [llength $clusters] $grid_clusters [llength $grid_points] [expr {[llength $clusters] - $grid_clusters}] $sample_count \
  [expr {double($distance) / $spare_dbu}] [expr {double($x) / $spare_dbu}] [expr {double($y) / $spare_dbu}]]

# Cells
# Clusters are named from south-west to north-east. Every cell is fixed, and every
# input sits on a tie. The gates are kept from optimization; the flip-flops stay
# free, because a kept flip-flop stops the clock tree builder.
set number 0
set spare_cells 0
set kept_gates {}
foreach cluster [lsort -integer -index 0 [lsort -integer -index 1 $clusters]] {
  lassign $cluster x y shape
  set name [format "%sc%02d" $spare_prefix $number]
  set low_pins {}
  set high_pins {}
  set ties {}
  foreach cell [lindex $shape 3] {
    lassign $cell kind master_name row offset
    set master [$spare_db findMaster $master_name]
    set cell_y [expr {$y + $row * $row_step}]
    set inst [odb::dbInst_create $spare_block $master ${name}_$kind]
    $inst setOrient [dict get $row_orient $cell_y]
    $inst setLocation [expr {$x + $offset}] $cell_y
    $inst setPlacementStatus FIRM
    if {[string match tie* $kind]} {
      dict set ties $kind $inst
      continue
    }
    incr spare_cells
    if {![string match sg13g2_sdf* $master_name]} {
      lappend kept_gates $inst
    }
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

  set groups {}
  set share [expr {([llength $low_pins] + $low_ties - 1) / $low_ties}]
  for {set first 0} {$first < [llength $low_pins]} {incr first $share} {
    lappend groups [lrange $low_pins $first [expr {$first + $share - 1}]]
  }
  lappend groups $high_pins
  foreach pins $groups index [lsort -dictionary [dict keys $ties]] {
    set tie [dict get $ties $index]
    set net [odb::dbNet_create $spare_block ${name}_constant[string range $index 3 end]]
    set output [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    [$tie findITerm $output] connect $net
    foreach pin $pins {
      $pin connect $net
    }
  }
  incr number
}
foreach inst $kept_gates {
  $inst setDoNotTouch 1
}
puts "Spare clusters: $number, $spare_cells spare cells and [expr {$number * ($low_ties + 1)}] ties"
