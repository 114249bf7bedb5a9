# Band partition floorplan

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl
source $flow_dir/common/geometry.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$::env(BAND_SRAM).lef
read_lef $sram_dir/lef/$::env(TOP_SRAM).lef
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAMs, by master name, in bank order
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BAND_SRAM)} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 4} {
  error "$::env(LEVEL) holds [llength $srams] single-port SRAMs, the floorplan has room for 4"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Grid
set grid [strip_grid]
dict with grid {}
set track_x 0.48
set track_y 0.42

# Halos and pin pitch
# Side by side, two SRAMs are 834 um wide. A halo of 4.8 um on every side gives a
# gap of 9.6 um between them, which holds no rows.
set sram_span [expr {2 * $sram_width + 2 * $halo_x}]
set pin_pitch [expr {2 * $track_y}]

# Pin places
# Every port pairs with the port of the same bus and bit on the other edge, and
# both take one y, so that a copy's west pins face its west neighbour's east pins.
# Lane rotation happens inside the copy.
set bus_order {
  res clk ring_clk rst_n ring_rst_n scan_en scan_mode
  smp lch ref ringft ring scanft scan
}
array unset slot_ports
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^([a-z_]+?)(_[ew])?(\[(\d+)\])?$} $name -> bus edge - bit]} {
    error "port $name follows no bus naming"
  }
  set bus_index [lsearch $bus_order $bus]
  if {$bus_index < 0} {
    error "port $name has no place in the pin stack"
  }
  if {$bit eq ""} {
    set bit 0
  }
  lappend slot_ports([format %02d.%04d $bus_index $bit]) [list $name [expr {$edge eq "_w" ? "west" : "east"}]]
}
set slots [lsort [array names slot_ports]]
set slot_count [llength $slots]

# Core area
# The core holds the cells at the target utilization plus the two SRAM rows with
# their halos: core = cells / 0.56 + 2 x (834 um + 2 halos) x (SRAM height + halo).
# Cells count as synthesis left them, as the flow's core utilization counts them;
# the scan flop swap, the tree and repair come on top.
set netlist_area [placed_cell_area $block 0]
set cell_area [placed_cell_area $block]
set macro_area [expr {2 * $sram_span * ($sram_height + $halo_y)}]
set core_area [expr {$netlist_area / $target_utilization + $macro_area}]

# Top region
# The strip also holds the top's region, whose width follows from the top's own
# cells, read from its netlist beside this one, and its two-port SRAMs. A change
# of the top's logic can therefore move the partition's outline.
set top_netlist [file dirname $results]/$::env(TOP_LEVEL)/synth.v
set top_cell_area [netlist_cell_area $top_netlist $::env(LEVEL) 0]
set top_sram [[ord::get_db] findMaster $::env(TOP_SRAM)]
set top_sram_width [expr {double([$top_sram getWidth]) / $dbu}]
set top_sram_height [expr {double([$top_sram getHeight]) / $dbu}]

# Outline from the strip
# The top's die is 5:1: its height is a copy's plus the top's margins, its
# width four copies with their channels, the west margin, the top's region and
# the margins. For each row count the core's width follows from its area, and
# the count that brings the strip nearest 5:1 is taken. The pin stack with both
# SRAM rows sets the least height.
set pin_stack [expr {$slot_count * $pin_pitch}]
set least_height [expr {2 * ($sram_height + $halo_y) + $pin_stack + 40.0}]
set best_error Inf
for {set rows [expr {int(ceil($least_height / $row_height))}]} {$rows * $row_height < 4 * $least_height} {incr rows} {
  set height [expr {$rows * $row_height}]
  set width [round_up [expr {$core_area / $height}] $site_width]
  set copy_width [expr {$width + 2 * $margin_x}]
  set copy_height [expr {$height + 2 * $margin_y}]
  set region_width [top_region_width $top_cell_area $top_sram_width $top_sram_height $copy_height]
  set strip_width [expr {2 * $margin_x + $west_margin + 4 * ($copy_width + $channel) + $region_width}]
  set strip_height [expr {$copy_height + 2 * $margin_y}]
  set error [expr {abs($strip_width / $strip_height / $strip_aspect - 1)}]
  if {$error < $best_error} {
    set best_error $error
    set core_width $width
    set core_height $height
    set strip [list $strip_width $strip_height $region_width]
  }
}
lassign $strip strip_width strip_height region_width
if {$core_width < $sram_span + 60.0} {
  error [format "a core %.2f um wide leaves too little beside the SRAM rows" $core_width]
}
puts [format "Cells %.0f um2, with scan flops %.0f um2, SRAMs with halos %.0f um2, core %.2f x %.2f um (%d rows)" \
  $netlist_area $cell_area $macro_area $core_width $core_height [expr {round($core_height / $row_height)}]]
puts [format "Strip %.2f x %.2f um, %.3f:1, with a top region %.2f um wide for %.0f um2 of top cells" \
  $strip_width $strip_height [expr {$strip_width / $strip_height}] $region_width $top_cell_area]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# SRAM rows
# Banks 0 and 1 sit on the north edge with their pins facing south, banks 2 and 3
# on the south edge mirrored so that their pins face north. Both rows are flush
# with the west and outer core edges.
set core_x0 $margin_x
set core_y0 $margin_y
set core_y1 [expr {$margin_y + $core_height}]
foreach inst $srams index {0 1 2 3} {
  set x [expr {$core_x0 + ($index % 2) * ($sram_width + 2 * $halo_x)}]
  if {$index < 2} {
    set y [expr {$core_y1 - $sram_height}]
    set orient R0
  } else {
    set y $core_y0
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
block_narrow_channels $block 30.0 -soft
report_core_utilization $block $netlist_area $cell_area

# Pin stack
# Pins alternate between Metal3 and Metal5 every 0.84 um, centred on the core.
set stack_bottom [expr {$core_y0 + $core_height / 2 - $slot_count * $pin_pitch / 2}]
set stack_bottom [expr {round($stack_bottom / $pin_pitch) * $pin_pitch}]
set pin_layers {Metal3 Metal5}
for {set index 0} {$index < $slot_count} {incr index} {
  set y [expr {$stack_bottom + $index * $pin_pitch}]
  set layer [lindex $pin_layers [expr {$index % 2}]]
  foreach port $slot_ports([lindex $slots $index]) {
    lassign $port name edge
    set x [expr {$edge eq "west" ? 0.0 : $die_width}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}
set stack_top [expr {$stack_bottom + ($slot_count - 1) * $pin_pitch}]
puts [format "Pin stack: %d places from y = %.2f to %.2f um" $slot_count $stack_bottom $stack_top]
if {$stack_bottom < $core_y0 + $sram_height + $halo_y || $stack_top > $core_y1 - $sram_height - $halo_y} {
  error "the pin stack reaches beside an SRAM row"
}

# Feedthrough corridor
# The corridor runs at the height of the pin stack between the SRAM rows. Two
# repeater stations across it, at a third and two thirds of the SRAM span, stay
# free of cells through placement. Freed before the timing repair that follows
# the clock tree, they take the feedthrough repeaters; their boxes are kept on
# the block as the property repeater_stations.
set station_width 12.0
set corridor_margin 6.0
set stations {}
foreach share {0.333 0.667} {
  set x [expr {round(($core_x0 + $share * $sram_span) / $site_width) * $site_width}]
  set box [list $x [expr {$stack_bottom - $corridor_margin}] \
    [expr {$x + $station_width}] [expr {$stack_top + $corridor_margin}]]
  create_blockage -region $box
  lappend stations $box
}
odb::dbStringProperty_create $block repeater_stations $stations

# Ties
# One tie a load, before any placement, so that no constant net pulls cells together
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# Spare clusters
# After the ties, whose repair would split the spares' shared tie nets
source $flow_dir/common/spare.tcl

write_db $results/floorplan.odb
write_def $results/floorplan.def
