# Top floorplan

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl
source $flow_dir/common/geometry.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$::env(TOP_SRAM).lef
read_lef $::env(BLOCK_VIEWS)/$::env(BAND_LEVEL).lef
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Copies and SRAMs, found by master name
set copies {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(BAND_LEVEL)} {
    lappend copies $inst
  } elseif {$master eq $::env(TOP_SRAM)} {
    lappend srams $inst
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set copies [lsort -command $by_name $copies]
set srams [lsort -command $by_name $srams]
if {[llength $copies] != 4 || [llength $srams] != 4} {
  error "$::env(LEVEL) holds [llength $copies] copies and [llength $srams] two-port SRAMs, the floorplan has room for 4 each"
}
set copy_master [[lindex $copies 0] getMaster]
set copy_width [expr {double([$copy_master getWidth]) / $dbu}]
set copy_height [expr {double([$copy_master getHeight]) / $dbu}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Grid
set grid [strip_grid]
dict with grid {}
set track_x 0.48
set track_y 0.42

# Strip
# From west to east: a margin for the ring and scan turn-back and band 0's tied
# result inputs, the four copies with a channel east of each, the top region and
# the die margin that carries the pins. Channels hold wires only. The partition's
# outline was sized from this same strip, so the die comes out at 5:1.
set sram_span [expr {2 * $sram_width + 2 * $halo_x}]

# Top region
# As in the partition: cells / 0.56 + both SRAM rows with their halos, at the
# height of a copy, and at least as wide as the SRAM rows. The rows of two SRAMs
# set the width: one SRAM to a row would take 879 um of the copy's height and leave
# the logic three bands of about 50 um. The logic between the rows reaches the
# east edge and its pins, so no strip is kept east of the SRAMs.
set netlist_area [placed_cell_area $block 0]
set cell_area [placed_cell_area $block]
set region_width [top_region_width $netlist_area $sram_width $sram_height $copy_height]

set copies_width [expr {4 * ($copy_width + $channel)}]
set core_width [expr {$west_margin + $copies_width + $region_width}]
set core_height $copy_height
puts [format "Top cells %.0f um2, with scan flops %.0f um2, top region %.2f um wide, core %.2f x %.2f um" \
  $netlist_area $cell_area $region_width $core_width $core_height]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Die %.2f x %.2f um, %.3f:1" $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Copies
# All four in the same orientation, band 0 farthest west, so that each west pin
# meets its neighbour's east pin across the channel at the same height.
set core_x0 $margin_x
set core_y0 $margin_y
set core_y1 [expr {$margin_y + $core_height}]
foreach inst $copies index {0 1 2 3} {
  set x [expr {$core_x0 + $west_margin + $index * ($copy_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Top SRAMs
# At the west end of the top region, two on the north edge with their pins facing
# south and two mirrored on the south edge, pins facing north.
set region_x0 [expr {$core_x0 + $west_margin + $copies_width}]
foreach inst $srams index {0 1 2 3} {
  set x [expr {$region_x0 + ($index % 2) * ($sram_width + 2 * $halo_x)}]
  if {$index < 2} {
    set y [expr {$core_y1 - $sram_height}]
    set orient R0
  } else {
    set y $core_y0
    set orient MX
  }
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Rows and keep-outs
# Rows end a channel's width from each macro, the top's SRAMs included, so that
# the channels east of the copies keep none, and a hard blockage covers every
# channel narrower than 30 um. The west margin keeps 19.2 um of rows for the ties.
cut_rows -halo_width_x $channel -halo_width_y $halo_y
block_narrow_channels $block 30.0

# Rows that the cut leaves narrower than 30 um east of the copies, beside the top's SRAMs
# where the region is only a little wider than their rows, go the way of the narrow
# channels: no spare cluster fits them, and no cell is needed there.
set narrow_limit [expr {round(30.0 * $dbu)}]
set region_x0_dbu [expr {round($region_x0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $region_x0_dbu && [$box dx] < $narrow_limit} {
    odb::dbRow_destroy $row
  }
}
report_core_utilization $block $netlist_area $cell_area

# Pins
# All on the east edge, centred, grouped by interface, alternating between
# Metal3 and Metal5. The clocks sit in the middle of the stack.
set bus_order {
  adc_s0 adc_s1 launch_strobe ring_in ring_out scan_in
  clk ring_clk rst_n ring_rst_n scan_en scan_mode
  scan_out out_valid out_band out_bin out_phase
}
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^([a-z0-9_]+?)(\[(\d+)\])?$} $name -> bus - bit]} {
    error "port $name follows no bus naming"
  }
  set bus_index [lsearch $bus_order $bus]
  if {$bus_index < 0} {
    error "port $name has no place in the pin stack"
  }
  if {$bit eq ""} {
    set bit 0
  }
  lappend ports [list [format %02d.%04d $bus_index $bit] $name]
}
set ports [lsort -index 0 $ports]
set pin_pitch [expr {6 * $track_y}]
set stack_bottom [expr {$core_y0 + $core_height / 2 - [llength $ports] * $pin_pitch / 2}]
set stack_bottom [expr {round($stack_bottom / $pin_pitch) * $pin_pitch}]
set pin_layers {Metal3 Metal5}
for {set index 0} {$index < [llength $ports]} {incr index} {
  set y [expr {$stack_bottom + $index * $pin_pitch}]
  place_pin -pin_name [lindex $ports $index 1] -layer [lindex $pin_layers [expr {$index % 2}]] \
    -location [list $die_width $y] -force_to_die_boundary
}

# Port buffers
# Each port meets a buffer of its own, so that the load and driver outside reach
# no register directly. The scan outputs keep the buffers that synthesis put in
# front of their ties, which the stitch stage then drives from the chains' ends.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Ties
# One tie a load, so that no constant net spans the strip and pulls logic west
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# Top logic region
# Global placement keeps the top's own cells in the top region. Left free, the
# placer strands some of them over the copies, whose area has no rows, and
# legalizing then moves them by millimetres. Cells that serve band 0 alone, its
# result ties, stay out of the region and go to the west margin. The place stage
# removes the region before repair.
set west_copy [lindex $copies 0]
set region [odb::dbRegion_create $block top_logic]
odb::dbBox_create $region [expr {round($region_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round(($core_x0 + $core_width) * $dbu)}] [expr {round($core_y1 * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region top_logic]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set west_loads 0
  set other_loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    incr other_loads [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      } elseif {[$load getInst] eq $west_copy} {
        incr west_loads
      } else {
        incr other_loads
      }
    }
  }
  if {$west_loads == 0 || $other_loads > 0} {
    $group addInst $inst
  }
}

# Spare clusters
# After the ties, whose repair would split the spares' shared tie nets
source $flow_dir/common/spare.tcl

write_db $results/floorplan.odb
write_def $results/floorplan.def
