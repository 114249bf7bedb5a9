# Scan flops and clock gate test enables

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl

read_db $results/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# Flops
# Each flop becomes its mux-D scan twin at the same place. The scan data inputs
# stay open until the stitch stage orders the chains by location.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_dfrbp(q?_\d+)$} [[$inst getMaster] getName] -> variant]} {
    continue
  }
  set scan_master [$db findMaster sg13g2_sdfrbp$variant]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "Scan flops: $swapped"

# Clock gates
# A gate whose test enable is open or tied gets scan enable, so that shift
# clocks every register behind it.
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    $test_enable disconnect
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
  $test_enable connect $scan_enable
  puts "Clock gate [$inst getName] takes scan enable"
}

write_db $results/scan.odb
write_def $results/scan.def
