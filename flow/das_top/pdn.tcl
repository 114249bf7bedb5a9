# das_top power grid

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl

read_db $results/scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 carries power only and runs the length of the strip over the copies.
# Its straps are the block's supply pins. In the top's own area Metal1 rails
# climb to TopMetal1 straps, which meet TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Copies
# Each copy's TopMetal1 straps are its supply pins. The TopMetal2 straps that
# cross them take vias down onto them, and nothing else is added over a copy.
# The halo keeps the top's TopMetal1 straps out of the channel east of each copy.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set copy_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "das_band"} {
    lappend copy_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set copy_edges [lsort -integer -index 0 $copy_edges]
set channel [expr {double([lindex $copy_edges 1 0] - [lindex $copy_edges 0 1]) / $dbu}]
define_pdn_grid -name copies -macro -cells {das_band} -halo [list 0 0 $channel 0]
add_pdn_connect -grid copies -layers {TopMetal1 TopMetal2}

# SRAM grid
# As in the partition: Metal5 straps over the upright Metal4 supply pins, up to
# TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x16_.*}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply pin on its net, and the grid in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/pdn.odb
write_def $results/pdn.def
