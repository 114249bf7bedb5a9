# Repair and detailed placement, with placed timing

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl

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

# Reset synchronizers at their pins
# A reset port is bounded to its synchronizer, port to reset pin, by 1.0 ns,
# but the synchronizer's other pins pull it towards the middle of the registers
# that it releases. Each register whose reset pin an input port reaches through
# repeaters alone is moved beside that port; legalizing puts it on a free site.
proc reset_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "RESET_B" && [string match sg13g2_*df* $master]} {
      lappend found $inst
    } elseif {$depth < 16 && [regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[reset_registers [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set registers [lsort -unique [reset_registers [$bterm getNet] 0]]
  if {![llength $registers] || [llength $registers] > 4} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 20 * $dbu)}]
  foreach inst $registers {
    $inst setLocation $x $y
    puts "[$inst getName] moved beside [$bterm getName]"
  }
}

# Port buffers
# Every switching port gets a buffer of its own, so that the next level drives
# and loads one known cell. Clock inputs are left to the clock tree stage.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Repairs would take out a port buffer that gains them nothing, as on a scan
# input that only shift mode times, so every port buffer is kept as it is.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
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
unit_slacks $results/reports/place_units_slow.txt slow
sram_paths $results/reports/place_srams_slow.txt slow
puts [format "Placed: worst setup slack %.3f ns, between registers %.3f ns (slow); worst hold slack %.3f ns (fast)" \
  [worst_path_slack -path_delay max -scenes slow] \
  [worst_path_slack -path_delay max -scenes slow {*}$registers] \
  [worst_path_slack -path_delay min -scenes fast]]

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
