# Top clock trees and timing repair

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl

read_db $results/place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# SRAM clock pins
# With a macro clock lead the U store leaves the tree, to be clocked early from a
# branch of its own at the clock port once the tree stands.
source $flow_dir/common/macro_clock.tcl
set sram_lead [expr {[dict exists $macro_clock_lead $::env(LEVEL)] ? [dict get $macro_clock_lead $::env(LEVEL)] : ""}]
if {$sram_lead ne ""} {
  set clock_net [[$block findBTerm clk] getNet]
  set sram_pins [detach_sram_clocks $clock_net]
  puts "SRAM clock pins off the tree: [llength $sram_pins]"
}

# Trees
# Each clock drives the top's registers, the U store SRAMs and band 3's clock pin;
# the copies west of band 3 take theirs from its pass-through. Band 3's timing view
# states its internal latency as a clock tree path, which the tree counts at the pin,
# so band 3's registers are clocked with the top's. Leaves take at most 8 loads, the
# library's fanout limit, and skew is bounded so that the tree does not trade it for
# slack at the ports.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
set_propagated_clock [all_clocks]

# Port budgets count from the registers' mean clock arrival, so the constraints are
# read again now that the tree stands, with scan shift beside the functional mode.
set ::clock_tree_built 1
read_modes $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# SRAM branch, matched to the lead and placed legally. The registers' mean arrival
# that it counts from is the top's own, which the tree balanced against band 3's.
if {$sram_lead ne ""} {
  set branch [build_sram_branch $clock_net $sram_pins sram_clock]
  detailed_placement
  lassign [match_sram_lead clk $clock_net $sram_pins $sram_lead sram_clock] least most registers added
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match sram_clock_* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  file mkdir $results/reports
  set channel [open $results/reports/cts_sram_clock.txt w]
  puts $channel [format "SRAM clock lead %.3f to %.3f ns (target %.3f ns) over the registers' mean %.3f ns, %d delay buffers" \
    $least $most $sram_lead $registers $added]
  foreach pin $sram_pins {
    puts $channel [format "%-48s %.3f ns" $pin [pin_mean_arrival $pin slow]]
  }
  close $channel
}

# Repair after the tree
# Setup at the slow corner and hold at both, with a margin for the SRAM inputs,
# whose hold the fast view sets high.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05

estimate_parasitics -placement
source $flow_dir/common/gated_branches.tcl
if {$balanced} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05
}

# Outputs
# Output budgets count from the mean clock arrival at the block's registers. The
# copies' registers stand one to four pass-throughs behind band 3's clock pin and
# pull that mean later than the top's own, which is all that the top's
# constraints see: flat timing of the first layout of release 1.1 read 0.000 ns
# of hold at ring_out and scan_out[7] at the fast corner, and 0.014 ns at
# scan_out[4] once those two were repaired. Hold at every output is repaired against a reference 0.2 ns later in
# mode func, which delays the same wires in shift, and the constraints are then
# read again as they stand.
set_output_delay {*}[at_mean_arrival clk] -min -0.2 -add_delay \
  [get_ports {out_* launch_strobe* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}[at_mean_arrival ring_clk] -min -0.2 -add_delay [get_ports {ring_out* scan_out[7]}]
repair_timing -hold -hold_margin 0.10
read_modes $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

source $flow_dir/common/reports.tcl
stage_reports cts

# Balance against band 3
# Band 3's registers see its clock pin's arrival plus the latency inside the copy,
# which its timing view gives as a clock tree path against the pin's slew.
proc view_tree_latency {lib_file pin_name slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set at [string first "pin(\"$pin_name\")" $text]
  set at [string first max_clock_tree_path $text $at]
  regexp -start $at {cell_rise\((\w+)\)[^(]*values\(([^)]*)\)} $text -> template values
  set at [string first "lu_table_template($template)" $text]
  regexp -start $at {index_1\(([^)]*)\)} $text -> index
  set index [split [string trim $index {"}] ,]
  set values [split [string trim $values {"}] ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  lassign [lrange $index [expr {$i - 1}] $i] x0 x1
  lassign [lrange $values [expr {$i - 1}] $i] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Rise arrival of a clock at a pin at one corner, midway between early and late
proc pin_clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

set east_copy ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BAND_LEVEL) &&
      ($east_copy eq "" || [[$inst getBBox] xMin] > [[$east_copy getBBox] xMin])} {
    set east_copy $inst
  }
}
set summary [open $results/reports/cts_summary.txt a]
foreach corner $corners {
  foreach clock {clk ring_clk} {
    set pin [get_pins [$east_copy getName]/$clock]
    set arrival [pin_clock_arrival $pin $corner]
    set inside [view_tree_latency [glob $::env(BLOCK_VIEWS)/*_$corner.lib] $clock [get_property $pin slew_max_rise]]
    puts $summary [format "cts %s: %s at band 3's pin %.3f ns, inside %.3f ns, its registers %.3f ns against the top's mean %.3f ns" \
      $corner $clock $arrival $inside [expr {$arrival + $inside}] [mean_clock_arrival $clock $corner]]
  }
}
close $summary
puts [exec cat $results/reports/cts_summary.txt]

write_db $results/cts.odb
write_def $results/cts.def
write_verilog $results/cts.v
