# Timing, clock and pass-through reports of a stage

# Worst slack and the sum of negative endpoint slacks at one corner
proc slack_summary {corner delay} {
  set worst 1e9
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 1e6] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

# Delay from a port to a port, on the latest path between them
proc port_to_port {from to corner} {
  set path [lindex [find_timing_paths -from [get_ports $from] -to [get_ports $to] -scenes $corner \
    -path_delay max] 0]
  if {$path eq ""} {
    return NaN
  }
  set points [get_property $path points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

proc stage_reports {stage} {
  global results corners
  file mkdir $results/reports
  report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 \
    -fields {slew capacitance fanout} > $results/reports/${stage}_setup_slow.rpt
  report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 20 \
    -fields {slew capacitance fanout} > $results/reports/${stage}_hold_fast.rpt
  report_checks -path_delay min -scenes slow -sort_by_slack -group_path_count 20 \
    > $results/reports/${stage}_hold_slow.rpt

  report_checks -path_delay max -scenes slow_shift -sort_by_slack -group_path_count 20 \
    > $results/reports/${stage}_setup_slow_shift.rpt

  set summary [open $results/reports/${stage}_summary.txt w]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    lassign [slack_summary $scene max] setup_worst setup_total
    lassign [slack_summary $scene min] hold_worst hold_total
    puts $summary [format "%s %s: setup WNS %.3f ns TNS %.3f ns, hold worst %.3f ns TNS %.3f ns" \
      $stage $scene $setup_worst $setup_total $hold_worst $hold_total]
  }
  foreach corner $corners {
    foreach command {report_clock_latency report_clock_skew} {
      with_output_to_variable text [list $command -scenes $corner]
      puts $summary [string trim $text]
    }
    foreach {from to} {clk clk_w ring_clk ring_clk_w rst_n rst_n_w ring_rst_n ring_rst_n_w} {
      if {[llength [get_ports -quiet $to]]} {
        puts $summary [format "%s %s: pass-through %s to %s %.3f ns" \
          $stage $corner $from $to [port_to_port $from $to $corner]]
      }
    }
  }
  puts $summary [format "%s: cell area %.0f um2" $stage [cell_area]]
  puts $summary [format "%s: clock tree %d buffers, %d clock gates" $stage \
    [llength [get_cells -quiet clkbuf*]] [llength [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*" *]]]
  close $summary

  # Enable of every clock gate, worst setup at the slow corner
  set gates [open $results/reports/${stage}_gates_slow.txt w]
  foreach gate [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*" *] {
    set path [lindex [find_timing_paths -to [get_pins [get_full_name $gate]/GATE] -scenes slow -path_delay max] 0]
    if {$path eq ""} {
      puts $gates [format "%s: no timed path to GATE" [get_full_name $gate]]
      continue
    }
    puts $gates [format "%-40s slack %7.3f ns from %s" [get_full_name $gate] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
  close $gates
  unit_slacks $results/reports/${stage}_units_slow.txt slow
  sram_paths $results/reports/${stage}_srams_slow.txt slow
  puts [exec cat $results/reports/${stage}_summary.txt]
}

# Cell area without fill and macros
proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / $dbu / $dbu}]
}

# Worst setup slack by unit, the first level of the endpoint's name, at one scene
proc unit_slacks {file scene} {
  array set worst {}
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 1e6] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set unit [lindex [split $endpoint ./] 0]
    if {$unit eq $endpoint || [string match {*$_*} $unit]} {
      set unit "(level)"
    }
    set slack [get_property $path slack]
    if {![info exists worst($unit)] || $slack < [lindex $worst($unit) 0]} {
      set worst($unit) [list $slack [get_full_name [get_property $path startpoint]] $endpoint]
    }
  }
  set channel [open $file w]
  puts $channel [format "%-14s %9s  %s" unit "slack ns" "worst path"]
  foreach unit [lsort [array names worst]] {
    lassign $worst($unit) slack from to
    puts $channel [format "%-14s %9.3f  %s -> %s" $unit $slack $from $to]
  }
  close $channel
}

# Read and input paths of every SRAM at one scene: the worst path out of the macro
# and into it, with the clock arrival at the macro and at the other end once the
# tree stands
proc sram_paths {file scene} {
  set propagated [[lindex [get_clocks clk] 0] is_propagated]
  set channel [open $file w]
  puts $channel [format "%-44s %-6s %9s %9s %9s  %s" macro side "slack ns" "clk macro" "clk reg" "other end"]
  foreach inst [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $inst]
    foreach side {read input} {
      set option [expr {$side eq "read" ? "-from" : "-to"}]
      set path [lindex [find_timing_paths $option $inst -path_delay max -scenes $scene] 0]
      if {$path eq ""} {
        puts $channel [format "%-44s %-6s %9s" $name $side "none"]
        continue
      }
      set launch [get_property $path startpoint]
      set capture [get_property $path endpoint]
      set other [expr {$side eq "read" ? [get_full_name $capture] : [get_full_name $launch]}]
      set macro_arrival -
      set other_arrival -
      if {$propagated} {
        set macro_arrival [clock_arrival_at $name/A_CLK $scene]
        set other_arrival [clock_arrival_at [clock_pin_of $other] $scene]
      }
      puts $channel [format "%-44s %-6s %9.3f %9s %9s  %s" $name $side [get_property $path slack] \
        $macro_arrival $other_arrival $other]
    }
  }
  close $channel
}

# Clock pin of a register pin's instance, or the pin itself for a port
proc clock_pin_of {pin_name} {
  set pins [get_pins -quiet $pin_name]
  if {![llength $pins]} {
    return ""
  }
  set inst [get_cells -of_objects $pins]
  set clock_pins [get_pins -quiet -of_objects $inst -filter "is_clock == 1"]
  return [expr {[llength $clock_pins] ? [get_full_name [lindex $clock_pins 0]] : ""}]
}

# Latest rising clock arrival at a pin, or a dash where none is known
proc clock_arrival_at {pin_name scene} {
  if {$pin_name eq "" || ![llength [get_pins -quiet $pin_name]]} {
    return "-"
  }
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin_name]]
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return "-"
  }
  return [format %.3f $late]
}
