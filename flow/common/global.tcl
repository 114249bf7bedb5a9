# Timing-driven global placement

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl

read_db $results/stitch.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# Placement
# It starts from the first placement. The target density sits a little above
# the 56% utilization, so that cells spread evenly around the SRAMs instead of
# packing against their pins. Where a region holds the cells, as in the top, the
# placer keeps the netlist as it is, since buffers that it added would have to
# stand outside the region.
set place_density 0.65
set netlist_options {}
if {[llength [$block getRegions]]} {
  set netlist_options {-keep_resize_below_overflow 0}
}
global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density \
  {*}$netlist_options

# Constraints reach every endpoint
# The timing update comes first, so that its notes stay out of the report.
estimate_parasitics -placement
report_wns
check_setup -verbose -unconstrained_endpoints > $results/global_unconstrained.rpt
set report [open $results/global_unconstrained.rpt]
set unconstrained [string trim [read $report]]
close $report
if {$unconstrained ne ""} {
  error "unconstrained endpoints after global placement:\n$unconstrained"
}

# Macros legal
# Each macro lies inside the core on the manufacturing grid, is fixed in place
# and overlaps no other.
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Supplies connected
# Cells are not on their rows yet, so the grid is checked without them.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/global.odb
write_def $results/global.def
write_verilog $results/global.v
