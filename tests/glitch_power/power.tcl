# Power of one level at the typical corner from a dump of its activity, over the whole run and over
# the steady window. At the top the copies are their timing views, which carry no power, so the figures
# are the top's own logic and SRAMs.

set level $::env(LEVEL)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(POWER_THREADS)

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram $::env(SRAMS) {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
if {$level eq $::env(TOP_LEVEL)} {
  read_liberty $::env(BAND_VIEWS)/$::env(BAND_LEVEL)_typ.lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out $::env(POWER_OUT)

# Cell classes, which the breakdown groups by:
#   sram           memories
#   partition      the copies' timing views at the top, which carry no power
#   register       the other sequential cells, all of them flip-flops except the clock gates
#   spare          unused spare flip-flops, whose clock pins sit on a tie: leakage alone
#   clock          clock gates, and every other cell whose output carries a clock (in these netlists the
#                  tree's buffers and inverters), so the clock nets' switching counts here
#   combinational  the rest
set cells [get_cells *]
set flops {}
set file [open $out.cells.tsv w]
puts $file "instance\tcell\tclass"
foreach cell $cells {
  set class combinational
  if {[get_property $cell is_memory]} {
    set class sram
  } elseif {[get_property $cell is_macro]} {
    set class partition
  } elseif {[get_property $cell is_clock_gate]} {
    set class clock
  } elseif {[get_property $cell is_sequential]} {
    # an unused spare's clock pin sits on a tie and carries no clock
    set class spare
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock] && [llength [get_property $pin clocks]] > 0} {
        set class register
      }
    }
    if {$class eq "register"} {
      lappend flops $cell
    }
  } else {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $pin clocks]] > 0} {
        set class clock
      }
    }
  }
  puts $file "[get_full_name $cell]\t[get_property $cell ref_name]\t$class"
}
close $file

# Each flip-flop's output net, clock and clock pin net, for the register changes in the dump. Every
# pin but the clock pin is a data pin, whose activity the clock pin report below takes out.
set data_pins {}
set file [open $out.registers.tsv w]
puts $file "instance\tnet\tclock\tclock_net"
foreach flop $flops {
  set net -
  set clock -
  set clock_net -
  foreach pin [get_pins -of_objects $flop] {
    # an unused spare's outputs are open
    if {[get_nets -quiet -of_objects $pin] in {{} NULL}} {
      continue
    }
    if {[get_property $pin is_clock]} {
      set names {}
      foreach found [get_property $pin clocks] {
        lappend names [get_name $found]
      }
      set clock [join [lsort -unique $names] ,]
      set clock_net [get_full_name [get_nets -of_objects $pin]]
      continue
    }
    lappend data_pins $pin
    if {[get_property $pin direction] eq "output"} {
      set net [get_full_name [get_nets -of_objects $pin]]
    }
  }
  puts $file "[get_full_name $flop]\t$net\t$clock\t$clock_net"
}
close $file

# Every pin must take its activity from the dump, none from a default or a setting
proc check_annotation {path} {
  report_activity_annotation > $path
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set counts {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+(\d+)$} [string trim $line] -> source count]} {
      puts "ERROR: unparsed line in $path: $line"
      exit 1
    }
    dict set counts $source $count
  }
  if {![dict exists $counts vcd] || [dict get $counts vcd] == 0} {
    puts "ERROR: no pin takes its activity from the dump ($path)"
    exit 1
  }
  dict for {source count} $counts {
    if {$source eq "unannotated" && $count != 0} {
      puts "ERROR: $count pins without activity from the dump ($path)"
      exit 1
    }
    if {$source ni {vcd unannotated} && $count != 0} {
      puts "ERROR: $count pins with activity from $source, not from the dump ($path)"
      exit 1
    }
  }
  return "[dict get $counts vcd] 0"
}

# The dump's window options are the power session's own, from tools/tools.mk
set steady [list $::env(VCD_BEGIN_OPTION) $::env(STEADY_BEGIN) $::env(VCD_END_OPTION) $::env(STEADY_END)]
foreach {window range} [list whole {} steady $steady] {
  read_vcd -nets -scope $::env(ACTIVITY_SCOPE) {*}$range $::env(ACTIVITY)
  set report $out.$window.json
  set file [open $report.pins w]
  puts $file [check_annotation $report.annotation]
  close $file

  puts "Power over the $window window"
  report_power -digits 4
  report_power -digits 4 -format json > $report
  report_power -instances $cells -digits 6 -format json > $report.instances

  # Register clock pins: the flip-flops again with every data pin at no activity and its duty kept,
  # since the clock pin's conditional groups are weighted by the states of D, Q, SCD and SCE. What is
  # left of a flip-flop's internal power is then due to its clock alone. All duties are read before
  # the first is set, because a read after a setting waits for the activities to be found again.
  set duties {}
  foreach pin $data_pins {
    lappend duties [lindex [get_property $pin activity] 1]
  }
  foreach pin $data_pins duty $duties {
    set_power_activity -pins $pin -activity 0 -duty $duty
  }
  report_power -instances $flops -digits 6 -format json > $out.$window.clock_pins.json
}
