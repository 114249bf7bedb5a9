# Flat timing of a top with its four partition copies, one mode and one corner a session

set mode $::env(TIMING_MODE)
set top $::env(TOP_LEVEL)
set partition $::env(BAND_LEVEL)
set srams [list $::env(BAND_SRAM) $::env(TOP_SRAM)]
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set unannotated_limit 10
file mkdir $out
set summary [open $out/summary.txt w]
set failures {}

proc note {text} {
  puts $::summary $text
  puts $text
}

proc fail {reason} {
  lappend ::failures $reason
  note "ERROR: $reason"
}

# Verdict line, also written on its own for the run script
proc finish {} {
  set fixed [join [lmap check {setup hold} {
    expr {$::worst($check) eq "" ? "$check not timed" : "$check [format %.3f $::worst($check)] ns"}
  }] ", "]
  if {[llength $::failures]} {
    set verdict "FLAT $::mode $::corner: FAIL, $fixed, [join $::failures {; }]"
  } else {
    set verdict "FLAT $::mode $::corner: PASS, $fixed, $::unannotated timed drivers without parasitics"
  }
  note $verdict
  close $::summary
  set file [open $::out/verdict.txt w]
  puts $file $verdict
  close $file
  exit [expr {[llength $::failures] ? 1 : 0}]
}

proc format_slack {slack} {
  if {$slack eq ""} { return "none" }
  return [format %.3f $slack]
}

set worst(setup) ""
set worst(hold) ""
set register_arrival {}
set unannotated "?"
set_thread_count 4

# Libraries of the corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_view(slow) sg13g2_stdcell_slow_1p08V_125C
set stdcell_view(typ) sg13g2_stdcell_typ_1p20V_25C
set stdcell_view(fast) sg13g2_stdcell_fast_1p32V_m40C
set sram_view(slow) slow_1p08V_125C
set sram_view(typ) typ_1p20V_25C
set sram_view(fast) fast_1p32V_m55C
if {![info exists stdcell_view($corner)]} {
  fail "no libraries for corner $corner"
  finish
}
# The standard cells' views are the flow platform's, which the layout and sign-off time
# with; the kit's own copy differs from them.
read_liberty $::env(PLATFORM_DIR)/lib/$stdcell_view($corner).lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_view($corner).lib
}

# Netlists
# The partition's netlist gives the module of every copy, so the design links flat.
note "mode $mode, corner $corner"
note "netlists $::env(TOP_NETLIST) $::env(BAND_NETLIST)"
foreach netlist [list $::env(BAND_NETLIST) $::env(TOP_NETLIST)] {
  if {![file readable $netlist]} {
    fail "netlist $netlist not readable"
    finish
  }
  read_verilog $netlist
}
link_design $top

set copies [lsort [lmap copy [get_cells -filter "ref_name == $partition" *] { get_full_name $copy }]]
note "copies $copies"
if {$copies ne {u_band0 u_band1 u_band2 u_band3}} {
  fail "expected copies u_band0 to u_band3, found '$copies'"
  finish
}

# Parasitics
# The top's file first, then the partition's once for each copy.
set top_spef $::env(TOP_SPEF)
set band_spef $::env(BAND_SPEF)
note "parasitics $top_spef, and $band_spef for each copy"
foreach {path spef} [list {} $top_spef u_band0 $band_spef u_band1 $band_spef u_band2 $band_spef u_band3 $band_spef] {
  if {![file readable $spef]} {
    fail "SPEF $spef not readable"
    finish
  }
  set words [expr {$path eq "" ? {} : [list -path $path]}]
  if {[catch {read_spef {*}$words $spef} message]} {
    fail "SPEF $spef not read[expr {$path eq {} ? {} : " for $path"}]: $message"
    finish
  }
}

# Constraints
# The top's SDC places its port delays at the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Annotation
# A driver that no timed path passes, such as an SRAM output that nothing reads, is
# listed but not counted against the limit.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set annotation [read [set file [open $out/annotation.rpt]]]
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no annotation count in $out/annotation.rpt"
} else {
  set unannotated 0
  set untimed 0
  # Drivers stand one space in, and the loads of a partly annotated driver further in
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [get_property $pin slack_max] eq "INF" && [get_property $pin slack_min] eq "INF"} {
      incr untimed
    } else {
      incr unannotated
    }
  }
  if {$unannotated + $untimed != $listed + $partial} {
    fail "annotation report lists [expr {$unannotated + $untimed}] drivers, counts [expr {$listed + $partial}]"
  }
  note "drivers without full parasitics: $unannotated on timed paths, $untimed on none (limit $unannotated_limit)"
  if {$unannotated > $unannotated_limit} {
    fail "$unannotated drivers on timed paths without full parasitics, over the limit of $unannotated_limit"
  }
}

# Worst slack of the paths through some pins, with the path ends
proc worst_through {pins side} {
  set words [expr {[llength $pins] ? [list -through $pins] : {}}]
  set ends [find_timing_paths {*}$words -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set found {}
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $found
}

# Whole design
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/hold.rpt
report_check_types -violators -max_delay -min_delay -recovery -removal -digits 3 > $out/violators.rpt
foreach {check side} {setup max hold min} {
  set found [worst_through {} $side]
  if {![llength $found]} {
    fail "no constrained $check path"
    continue
  }
  lassign $found worst($check) from to
  note [format "%-6s worst %8.3f ns  %s -> %s" $check $worst($check) $from $to]
  if {$worst($check) < 0} {
    fail "negative $check slack"
  }
}

# Buses between the levels
# Each bus is found by its pin names on the copies. Clock pins carry no data path, so
# the clocks are given by their arrival at each copy below.
set buses {
  smp      {smp_e[*] smp_w[*]}
  lch      {lch_e[*] lch_w[*]}
  ref      {ref_e[*] ref_w[*]}
  res      {res_w[*] res_e[*]}
  ringft   {ringft_e[*] ringft_w[*]}
  ring     {ring_w[*] ring_e[*]}
  scanft   {scanft_e[*] scanft_w[*]}
  scan     {scan_w[*] scan_e[*]}
  clocks   {clk clk_w ring_clk ring_clk_w}
  resets   {rst_n rst_n_w ring_rst_n ring_rst_n_w}
  test     {scan_en scan_en_w scan_mode scan_mode_w}
}
set details $out/buses.rpt
close [open $details w]
note [format "%-8s %6s  %-9s %-9s  %s" bus pins setup hold "worst setup path; worst hold path"]
foreach {bus names} $buses {
  set pins {}
  foreach copy $copies {
    foreach name $names {
      set pins [concat $pins [get_pins -quiet $copy/$name]]
    }
  }
  if {![llength $pins]} {
    fail "bus $bus: no pins on the copies"
    continue
  }

  set setup [worst_through $pins max]
  set hold [worst_through $pins min]
  set paths [lmap found [list $setup $hold] {
    expr {[llength $found] ? "[lindex $found 1] -> [lindex $found 2]" : "no path"}
  }]
  note [format "%-8s %6d  %-9s %-9s  %s" $bus [llength $pins] \
    [format_slack [lindex $setup 0]] [format_slack [lindex $hold 0]] [join $paths {; }]]

  # Per copy, since each copy sees its own clock arrival
  set lines [list "Bus $bus: [join $names]"]
  foreach copy $copies {
    set copy_pins {}
    foreach name $names {
      set copy_pins [concat $copy_pins [get_pins -quiet $copy/$name]]
    }
    lappend lines [format "  %-8s setup %-9s hold %s" $copy \
      [format_slack [lindex [worst_through $copy_pins max] 0]] [format_slack [lindex [worst_through $copy_pins min] 0]]]
  }
  set file [open $details a]
  puts $file [join $lines \n]
  close $file
  if {[llength $setup]} {
    report_checks -through $pins -path_delay max -fields {slew cap fanout} -digits 3 >> $details
  }
  if {[llength $hold]} {
    report_checks -through $pins -path_delay min -fields {slew cap fanout} -digits 3 >> $details
  }
}

# Clock arrival at each copy
# Band k's clock pin is band k+1's pass-through output, so the step from one copy to the
# next is that copy's pass-through delay plus the wire between them.
note [format "%-8s %-9s %-17s %-17s %s" copy clock "early rise (ns)" "late rise (ns)" "step to the copy east (ns)"]
set clocks_found 0
foreach clock {clk ring_clk} {
  set east ""
  foreach copy [lreverse $copies] {
    set pin [get_pins $copy/$clock]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      fail "no arrival of $clock at $copy"
      continue
    }
    set step [expr {$east eq "" ? "" : [format %.3f [expr {$late - $east}]]}]
    note [format "%-8s %-9s %-17.3f %-17.3f %s" $copy $clock $early $late $step]
    set east $late
    incr clocks_found
  }
}
report_clock_latency -digits 3 > $out/clocks.rpt

# Clock insertion delay at the registers of each level
# A register's arrival is taken midway between its early and late arrival, as the
# port budgets count it, so the 5% derates cancel. SRAMs are listed apart from the
# flops.
set levels [concat top $copies]
set insertion $out/insertion.rpt
set file [open $insertion w]
puts $file "Clock arrival at register clock pins, midway between early and late, in ns"
close $file
proc insertion_line {text} {
  note $text
  set file [open $::insertion a]
  puts $file $text
  close $file
}
proc spread_line {label arrivals} {
  set count [llength $arrivals]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  format "%-28s %6d %8.3f %8.3f %8.3f %8.3f" $label $count $low \
    [expr {[tcl::mathop::+ {*}$arrivals] / $count}] $high [expr {$high - $low}]
}
insertion_line [format "%-28s %6s %8s %8s %8s %8s" "clock, level, kind" count min mean max spread]
foreach clock {clk ring_clk} {
  foreach level $levels {
    set arrivals($clock,$level,flops) {}
    set arrivals($clock,$level,SRAMs) {}
  }
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set level [expr {[regexp {^(u_band\d)/} $name -> copy] ? $copy : "top"}]
    set kind [expr {[get_property $cell ref_name] in $srams ? "SRAMs" : "flops"}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      continue
    }
    set mid [expr {($early + $late) / 2.0}]
    lappend arrivals($clock,$level,$kind) $mid
    dict set register_arrival $name [list $clock $mid]
  }
  foreach level $levels {
    if {![llength $arrivals($clock,$level,flops)]} {
      fail "no $clock flops with an arrival in $level"
      continue
    }
    foreach kind {flops SRAMs} {
      if {[llength $arrivals($clock,$level,$kind)]} {
        insertion_line [spread_line "$clock $level $kind" $arrivals($clock,$level,$kind)]
      }
    }
  }
}

# Pass-through and the copy's tree
# The step is the rise of the late arrival from band k+1's clock pin to band k's. The
# copy's tree is its flops' mean arrival less the midway arrival at its clock pin.
insertion_line [format "%-28s %8s %8s %8s" "clock, copy" "at pin" "step" "tree"]
foreach clock {clk ring_clk} {
  set east ""
  foreach copy [lreverse $copies] {
    set pin [get_pins $copy/$clock]
    set late [get_property $pin arrival_max_rise]
    set mid [expr {([get_property $pin arrival_min_rise] + $late) / 2.0}]
    set flops $arrivals($clock,$copy,flops)
    if {![llength $flops]} {
      continue
    }
    set tree [expr {[tcl::mathop::+ {*}$flops] / [llength $flops] - $mid}]
    insertion_line [format "%-28s %8.3f %8s %8.3f" "$clock $copy" $mid \
      [expr {$east eq "" ? "-" : [format %.3f [expr {$late - $east}]]}] $tree]
    set east $late
  }
}

# Port registers
# The registers that take the block's inputs are the ends of the timed paths from
# them, and those that drive its outputs are the starts of the paths to them, up to
# 100 paths an output. scan_in reaches band 0's first flops through the
# feedthrough lanes of all four copies, and is left out of the top's spread.
set port_groups {
  adc     in  {adc_s0[*] adc_s1[*]}
  ring    in  {ring_in[*]}
  scan    in  {scan_in[*]}
  stream  out {out_valid out_band[*] out_bin[*] out_phase[*]}
  strobes out {launch_strobe[*]}
  ring    out {ring_out[*]}
  scan    out {scan_out[*]}
}
insertion_line [format "%-28s %6s %8s %8s %8s %8s" "port registers, clock" count min mean max spread]
foreach clock {clk ring_clk} {
  set port_arrivals($clock) {}
}
foreach {group direction names} $port_groups {
  set ports [get_ports $names]
  set registers {}
  if {$direction eq "in"} {
    foreach path_end [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend registers [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
    }
  } else {
    set path_ends [find_timing_paths -to $ports -path_delay max -group_path_count 100000 \
      -endpoint_path_count 100 -unique_paths_to_endpoint]
    foreach path_end $path_ends {
      set start [get_property $path_end startpoint]
      if {![get_property $start is_port]} {
        lappend registers [get_full_name [get_cells -of_objects $start]]
      }
    }
  }
  set by_clock {}
  foreach name [lsort -unique $registers] {
    if {[dict exists $register_arrival $name]} {
      lassign [dict get $register_arrival $name] clock mid
      dict lappend by_clock $clock $mid
      if {![string match u_band* $name]} {
        lappend port_arrivals($clock) $mid
      }
    }
  }
  if {![dict size $by_clock]} {
    fail "no registers found on the $group ${direction}puts"
    continue
  }
  dict for {clock mids} $by_clock {
    insertion_line [spread_line "$group ${direction}puts $clock" $mids]
  }
}
foreach clock {clk ring_clk} {
  if {[llength $port_arrivals($clock)]} {
    insertion_line [spread_line "top's port registers $clock" $port_arrivals($clock)]
  }
}

# Report sections
foreach section {annotation.rpt setup.rpt hold.rpt buses.rpt clocks.rpt insertion.rpt} {
  if {![file exists $out/$section] || [file size $out/$section] == 0} {
    fail "report section $section missing"
  }
}
if {$clocks_found != 2 * [llength $copies]} {
  fail "clock arrivals missing"
}

finish
