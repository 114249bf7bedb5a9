# Final database, netlist and timing on extracted wires

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl

# The timing ECO's database, on its extracted wires
read_db $results/eco.odb
set ::clock_tree_built 1
read_scene_parasitics $results/parasitics/eco
read_modes $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Checks of the routed layout
global_connect
check_placement -verbose
check_antennas -report_file $results/reports/final_antennas.rpt
detailed_route -check_only -output_drc $results/reports/final_drc.rpt

# The database and the DEF are written before extraction
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/final.v

# Timing on extracted wires
# Finishing changes no wire, so the parasitics that were extracted from the timing
# ECO's DEF stand for the final layout.
read_scene_parasitics $results/parasitics/eco
stage_reports final

# Utilization
# Cells over the free rows, as the floorplan sizes them, and cells with macros
# over the core
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
}
puts [format "Final: cells %.0f um2 on %.0f um2 of rows, %.1f%%" \
  [cell_area] [expr {$row_area / $dbu / $dbu}] [expr {100.0 * [cell_area] * $dbu * $dbu / $row_area}]]
report_design_area
