# Top power grid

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
# TopMetal2 carries power only and runs the length of the strip over the copies,
# out to the die's edges. In the top's own area Metal1 rails climb to TopMetal1
# straps, which meet TopMetal2.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 12.0 -pitch 40.0 -offset 10.0 -extend_to_boundary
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
  if {[[$inst getMaster] getName] eq $::env(BAND_LEVEL)} {
    lappend copy_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set copy_edges [lsort -integer -index 0 $copy_edges]
set channel [expr {double([lindex $copy_edges 1 0] - [lindex $copy_edges 0 1]) / $dbu}]
define_pdn_grid -name copies -macro -cells [list $::env(BAND_LEVEL)] -halo [list 0 0 $channel 0]
add_pdn_connect -grid copies -layers {TopMetal1 TopMetal2}

# SRAM grid
# As in the partition: Metal5 straps over the upright Metal4 supply pins, up to
# TopMetal1.
define_pdn_grid -name sram -macro -cells [list $::env(TOP_SRAM)]
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply pins
# The chip's power ring meets the TopMetal2 straps at both ends of the strip, so
# only their ends are pins, and the grid is judged as it will be fed. Fed from
# the east end alone, the straps' drop at band 0 stays inside the top's share but
# with little margin (*Integration notes*, sections Supply and Static drop).
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer TopMetal2]
set die [$block getDieArea]
set pin_length [expr {round(10.0 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set pins 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $top_layer ||
          [$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} {
        continue
      }
      foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
                            [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_layer $x0 [$wire yMin] $x1 [$wire yMax]
        $pin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  puts "Supply pins of $net_name: $pins at the ends of the straps"
}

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
