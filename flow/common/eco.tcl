# Timing ECO on the routed database, with the parasitics that sign-off extracted

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl

read_db $results/route.odb
set ::clock_tree_built 1
read_modes $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# Sign-off's parasitics
# Sign-off takes the slow corner's capacitance 12% above the flow's own extraction,
# which leaves a few register paths a few tens of ps short. Repair reads its SPEF,
# so it sees the same wires as sign-off.
set spef_dir $::env(ECO_SPEF_DIR)
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
report_worst_slack -max
report_worst_slack -min

# Cells as they stand, so that only the nets of changed cells are routed again
array unset before
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
# Setup only: sign-off met hold at every corner, and this session's hold view of the
# SRAM data inputs reads 0.4 ns worse than sign-off's, so hold repair would only add buffers.
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
detailed_placement
check_placement -verbose

# Nets of new, resized or moved cells lose their wires
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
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
puts "ECO: wires of $rerouted nets removed for routing"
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
