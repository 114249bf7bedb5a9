# Global route, repair on its wires, antennas, fill and detailed route

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl

read_db $results/cts.odb
set ::clock_tree_built 1
read_modes $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Diodes at the input pins
# The abstract that the next level sees has no antenna values, so the wires that
# it routes to the pins are protected here: each input gets a diode beside its pin.
set diode_master [$db findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set diode [odb::dbInst_create $block $diode_master "diode_[string map {\[ _ \] {}} [$bterm getName]]"]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  $diode setLocation $x [expr {$y - [$diode_master getHeight] / 2}]
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "Input diodes: $diodes"
global_connect
detailed_placement

# Layers
# Signals stay on Metal1 to Metal5, below the TopMetal1 grid. Global routes plan
# Metal2 to Metal5, and Metal1 serves pin access. Capacity is cut more on the
# lower layers, where cell pins and the Metal1 rails crowd the tracks.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Global route
file mkdir $results/reports
global_route -congestion_report_file $results/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_reports global_route_before_repair

# Repair on global routes
# Detailed routing and sign-off's slow corner take back up to 0.2 ns of setup
# slack from what the global routes show, so repair aims 0.3 ns past zero.
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 0.1 -setup_margin 0.3
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

# Antennas
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
check_antennas -report_file $results/reports/route_global_antennas.rpt

estimate_parasitics -global_routing
stage_reports global_route
write_db $results/global_route.odb

# Judgement at global route
# Detailed routing starts only from routes without overflow, on which
# global_route above stops, and from setup within a tenth of the period.
set period [tcl::mathfunc::min {*}[lmap clock [get_clocks *] {get_property $clock period}]]
lassign [slack_summary slow max] setup_worst setup_total
if {$setup_worst < -0.1 * $period} {
  error [format "setup is missed by %.3f ns at global route, over a tenth of the %.3f ns period" \
    [expr {-$setup_worst}] $period]
}

# Fill
# Plain fill cells alone: decap cells break M1.b. Placed before detailed routing,
# they route clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Detailed route
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $results/reports/route_drc.rpt -verbose 1
check_antennas -report_file $results/reports/route_antennas.rpt

write_db $results/route.odb
write_def $results/route.def
