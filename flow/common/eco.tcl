# Timing ECO on the routed database, on wires extracted as sign-off extracts them

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl

read_db $results/route.odb
set ::clock_tree_built 1
read_scene_parasitics $results/parasitics/route
read_modes $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_scene_parasitics $results/parasitics/route

proc eco_summary {label} {
  set missed 0
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    lassign [slack_summary $scene max] setup_worst setup_total
    lassign [slack_summary $scene min] hold_worst hold_total
    puts [format "ECO %s %s: setup WNS %.4f ns TNS %.4f ns, hold worst %.4f ns TNS %.4f ns" \
      $label $scene $setup_worst $setup_total $hold_worst $hold_total]
    if {$setup_worst < 0 || $hold_worst < 0} {
      set missed 1
    }
  }
  return $missed
}

# A layout that meets timing goes on as it is
if {![eco_summary before]} {
  puts "ECO: no endpoint misses setup or hold in any scene, so the routed database is left unchanged"
  foreach suffix {odb def} {
    file copy -force $results/route.$suffix $results/eco.$suffix
    file mtime $results/eco.$suffix [clock seconds]
  }
  exit
}

set block [ord::get_db_block]

# Cells as they stand, so that only the nets of changed cells are routed again
array unset before
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
# Nets that repair changes are timed on estimates until they are routed, which
# the 20 ps hold margin covers. Setup aims 50 ps past zero, since the routed
# result lands a few ps above the margin and the partition keeps release 1.0's
# 37 ps at sign-off. The tool layer adds its own options through
# ECO_REPAIR_OPTIONS: hold repair stops at the margin, and neither the clock tree
# nor the cells that stay are moved.
set repair_options {}
if {[info exists ::env(ECO_REPAIR_OPTIONS)]} {
  set repair_options $::env(ECO_REPAIR_OPTIONS)
}
source $platform_dir/setRC.tcl
file mkdir $results/reports
remove_fillers
global_route -start_incremental
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.02 -skip_buffer_removal {*}$repair_options
eco_summary repaired
detailed_placement
check_placement -verbose

# Nets of new, resized or moved cells lose their wires
set rerouted 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "ECO: $changed cells new, resized or moved; wires of $rerouted nets removed for routing"
global_connect
global_route -end_incremental

# Fill and detailed route of the changed nets
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $results/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $results/reports/eco_antennas.rpt

write_db $results/eco.odb
write_def $results/eco.def
