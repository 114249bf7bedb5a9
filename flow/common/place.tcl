# Repair and detailed placement, with placed timing

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl

read_db $results/global.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Regions
# They have served global placement. Repair buffers and legalizing may now use
# any row.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Electrical repair
estimate_parasitics -placement
repair_design
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Utilization
# Cells over the free rows, which the floorplan sizes to 56%, and cells with
# macros over the core
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
}
puts [format "Placed: cells %.0f um2 on %.0f um2 of rows, %.1f%%" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $row_area}]]
report_design_area

# Placed timing
# Setup at the slow corner, hold at the fast one, with ideal clocks
proc worst_path_slack {args} {
  set slack 1e9
  foreach path [find_timing_paths -group_path_count 1 {*}$args] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

estimate_parasitics -placement
file mkdir $results/reports
set registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 \
  -fields {slew capacitance fanout} > $results/reports/place_setup_slow.rpt
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 {*}$registers \
  > $results/reports/place_setup_registers.rpt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 20 > $results/reports/place_hold_fast.rpt
report_tns > $results/reports/place_tns.rpt
puts [format "Placed: worst setup slack %.3f ns, between registers %.3f ns (slow); worst hold slack %.3f ns (fast)" \
  [worst_path_slack -path_delay max -scenes slow] \
  [worst_path_slack -path_delay max -scenes slow {*}$registers] \
  [worst_path_slack -path_delay min -scenes fast]]

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
