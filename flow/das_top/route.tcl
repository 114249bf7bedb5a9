# Top routing

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl

read_db $results/cts.odb
set ::clock_tree_built 1
read_modes $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Diodes at the input pins
# The top's abstract states no antenna areas, so each of its inputs gets a diode
# beside its pin on the east edge. The copies' abstract states theirs, and the
# router protects the nets that cross a copy's edge by itself.
set diode_master [$db findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set diode [odb::dbInst_create $block $diode_master "[$block makeNewInstName]_diode"]
  [$diode findITerm A] connect $net
  lassign [$bterm getFirstPinLocation] found x y
  $diode setLocation [expr {[$core xMax] - [$diode_master getWidth]}] [expr {$y - [$diode_master getHeight] / 2}]
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "Input diodes: $diodes"
detailed_placement
global_connect

# Global routing
# Signals and clocks may use Metal2 to TopMetal1, and TopMetal2 is power only.
# The lower layers are held back more, where the cells' pins and the SRAM pins
# crowd them.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
file mkdir $results/reports
global_route -congestion_report_file $results/reports/congestion.rpt

# Repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.10
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

# Antennas
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

source $flow_dir/common/reports.tcl
estimate_parasitics -global_routing
stage_reports global_route
write_db $results/global_route.odb

# Judgement at global route
# Detailed routing is the long step, so it starts only within a tenth of the
# period of closing.
set period [tcl::mathfunc::min {*}[lmap clock [get_clocks *] {get_property $clock period}]]
lassign [slack_summary slow max] setup_worst setup_total
if {$setup_worst < -0.1 * $period} {
  error [format "setup is missed by %.3f ns at global route, over a tenth of the %.3f ns period" \
    [expr {-$setup_worst}] $period]
}

# Fill
# Plain fill cells alone: decap cells break the kit's Metal1 spacing rule. Placed
# before detailed routing, they route clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Detailed routing
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
  -output_drc $results/reports/route_drc.rpt -verbose 1
check_antennas -report_file $results/reports/route_antennas.rpt

write_db $results/route.odb
write_def $results/route.def
