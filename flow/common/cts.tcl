# Clock tree, pass-throughs and timing repair

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl

read_db $results/place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repeater stations
# Their blockages have kept the corridor free through placement, and the
# feedthrough repeaters of the timing repair below take their sites.
set station_property [odb::dbStringProperty_find $block repeater_stations]
if {$station_property ne "NULL"} {
  set stations [$station_property getValue]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach station $stations {
      lassign [lmap value $station {expr {round($value * $dbu)}}] x0 y0 x1 y1
      if {[$box xMin] == $x0 && [$box yMin] == $y0 && [$box xMax] == $x1 && [$box yMax] == $y1} {
        odb::dbBlockage_destroy $blockage
        break
      }
    }
  }
  odb::dbProperty_destroy $station_property
  puts "Repeater stations freed: [llength $stations]"
}

# Pass-through chains
# A partition hands its clocks and resets to the west neighbour through a chain
# of its own, so that the delay d stays short and the same in every copy. The
# chain starts beside the east pin and runs at the pin's height to the west pin
# as pairs of inverters, one pair for every 700 um or part of it. Inverters
# rather than buffers keep d under 0.5 ns at the slow corner.
proc build_pass_through {from to master_name pair_spacing} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set in_term [$block findBTerm $from]
  set out_term [$block findBTerm $to]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    return {}
  }
  set in_net [$in_term getNet]
  set out_net [$out_term getNet]

  # The netlist's own repeaters to the west port go, port buffer included: every
  # buffer or inverter that drives only the next one on the way back to the east
  # port.
  set net $out_net
  while {$net ne $in_net} {
    if {$net ne $out_net && [llength [$net getITerms]] > 1} {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "$to is not driven from $from"
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      error "$to is driven by [$inst getName] ([[$inst getMaster] getName]), not by a repeater"
    }
    set next [[$inst findITerm A] getNet]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {$net ne $out_net} {
      odb::dbNet_destroy $net
    }
    set net $next
  }

  lassign [$in_term getFirstPinLocation] found east_x east_y
  set core [$block getCoreArea]
  set first_x [expr {[$core xMax] - [$master getWidth]}]
  set last_x [$core xMin]
  set count [expr {2 * int(ceil(double($first_x - $last_x) / ($pair_spacing * $dbu)))}]
  set step [expr {double($first_x - $last_x) / ($count - 1)}]
  set y [expr {$east_y - [$master getHeight] / 2}]

  set chain {}
  set net $in_net
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master "${to}_pass_$index"]
    [$inst findITerm A] connect $net
    if {$index == $count - 1} {
      set net $out_net
    } else {
      set net [odb::dbNet_create $block "${to}_chain_$index"]
    }
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($first_x - $index * $step)}] $y
    $inst setPlacementStatus PLACED
    lappend chain $inst
  }
  return $chain
}

set pass_throughs {clk clk_w ring_clk ring_clk_w rst_n rst_n_w ring_rst_n ring_rst_n_w}
set pass_cells {}
foreach {from to} $pass_throughs {
  set chain [build_pass_through $from $to sg13g2_inv_8 700.0]
  if {[llength $chain]} {
    puts "Pass-through $from to $to: [llength $chain] inverters"
    lappend pass_cells {*}$chain
  }
}

# Tree roots
# A buffer beside each clock pin takes every load but the chain, so that the
# tree is built below it and the chain stays at the pin.
foreach clock [get_clocks *] {
  set port [lindex [get_property $clock sources] 0]
  set name [get_full_name $port]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    if {![string match *_pass_* [get_full_name $pin]]} {
      lappend loads $pin
    }
  }
  lassign [[$block findBTerm $name] getFirstPinLocation] found x y
  set root [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -buffer_name ${name}_root \
    -net_name ${name}_tree -location [list [expr {double($x) / $dbu - 20.0}] [expr {double($y) / $dbu}]]]
  lappend pass_cells [odb::dbBlock_findInst $block [get_full_name $root]]
  set root_net($name) [[[odb::dbBlock_findInst $block [get_full_name $root]] findITerm X] getNet]
}

# SRAM clock pins
# A level with a macro clock lead takes its SRAMs off the tree, to clock them early
# from a branch of their own once the tree stands.
source $flow_dir/common/macro_clock.tcl
set sram_lead [expr {[dict exists $macro_clock_lead $::env(LEVEL)] ? [dict get $macro_clock_lead $::env(LEVEL)] : ""}]
if {$sram_lead ne ""} {
  set sram_pins [detach_sram_clocks $root_net(clk)]
  puts "SRAM clock pins off the tree: [llength $sram_pins]"
}

global_connect
detailed_placement
foreach inst $pass_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}
foreach {from to} $pass_throughs {
  if {[llength [get_ports -quiet $to]]} {
    set_dont_touch [get_nets -of_objects [get_ports $from]]
    foreach net [get_nets -quiet ${to}_chain_*] {
      set_dont_touch $net
    }
  }
}

# Clock trees
# Liberty's fanout limit of 8 binds the clock nets too, so leaves are clusters
# of 8 at most. The skew bound keeps the port registers near the mean arrival
# that the port budgets count from.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.12 -apply_ndr none
set_propagated_clock [all_clocks]

# Constraints behind the tree
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_modes $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Legal placement of the tree
detailed_placement
check_placement -verbose

# SRAM branch, matched to the lead, and placed legally
if {$sram_lead ne ""} {
  set branch [build_sram_branch $root_net(clk) $sram_pins sram_clock]
  detailed_placement
  lassign [match_sram_lead clk $root_net(clk) $sram_pins $sram_lead sram_clock] least most registers added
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

# Timing repair at both corners in both modes
# Sign-off reads hold into the SRAM inputs about 0.05 ns worse than the flow
# does, so repair keeps 0.1 ns in hand. Its slow corner also takes the extracted
# capacitance 12% higher, which the setup margin covers.
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin 0.1 -setup_margin 0.3
detailed_placement

estimate_parasitics -placement
source $flow_dir/common/gated_branches.tcl
if {$balanced} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -hold -hold_margin 0.1 -setup_margin 0.3
  detailed_placement
}
optimize_mirroring
check_placement -verbose
global_connect

# Reports
source $flow_dir/common/reports.tcl
stage_reports cts

write_db $results/cts.odb
write_def $results/cts.def
write_verilog $results/cts.v
