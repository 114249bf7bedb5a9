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
