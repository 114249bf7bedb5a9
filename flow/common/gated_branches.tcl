# Gated branches against their launching branches
#
# A bank behind a clock gate has its own branch from the gate down, and its worst
# path often starts on another gate's branch. The two clock paths part at the
# gates, so on-chip variation takes the launch late and the capture early over
# more than half of the tree: at 8.000 ns the filter's partial sums were
# captured about 0.1 ns ahead of their pre-adders' launch. Where a critical
# bank is so clocked early, buffers ahead of its gate's clock pin delay the whole
# bank, as far as the worst path out of the bank leaves room. Runs after the tree
# and a first timing repair, whose slack it reads, and before a second repair
# that mends hold behind the delays.

set balance_cell sg13g2_buf_1
set balance_limit 4
set balance_tolerance 0.02
set balance_critical 1.0
set balance_keep 0.2

# Clock pins of the sinks below a gate, through the tree's buffers
proc gated_sinks {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Launch less capture clock arrival on the worst path into a bank, credit for the
# common part of the two clock paths taken, at the slow corner
proc early_capture {bank} {
  with_output_to_variable text {report_checks -to $bank -scenes slow -format json}
  set source_end [string first {"source_path"} $text]
  set target_start [string first {"target_clock_path"} $text]
  set target_end [string first {"data_arrival_time"} $text]
  if {$source_end < 0 || $target_start < 0 || $target_end < 0} {
    return ""
  }
  set launch [lindex [regexp -all -inline {"arrival": ([-0-9.e]+)} [string range $text 0 $source_end]] end]
  set capture [lindex [regexp -all -inline {"arrival": ([-0-9.e]+)} [string range $text $target_start $target_end]] end]
  regexp {"crpr": ([-0-9.e]+)} $text -> credit
  return [expr {($launch - $capture - $credit) * 1e9}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balanced 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  set gate_name [$gate getName]
  set sinks [gated_sinks $gate]
  if {![llength $sinks]} {
    continue
  }
  set bank [get_cells [lmap pin $sinks {file dirname $pin}]]

  # Worst path into the bank, from a register
  set path [lindex [find_timing_paths -to $bank -scenes slow -path_delay max] 0]
  if {$path eq "" || [get_property $path slack] > $balance_critical} {
    continue
  }
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    continue
  }
  set early [early_capture $bank]
  if {$early eq ""} {
    continue
  }
  puts [format "Gated branch %s: %d sinks, worst path in %.3f ns from %s, captured %.3f ns early" \
    $gate_name [llength $sinks] [get_property $path slack] [get_full_name $start] $early]
  if {$early <= $balance_tolerance} {
    continue
  }

  # Delay the gate's clock one buffer at a time
  set added 0
  while {$added < $balance_limit && $early > $balance_tolerance} {
    set out_path [lindex [find_timing_paths -from $bank -scenes slow -path_delay max] 0]
    if {$out_path ne "" && [get_property $out_path slack] < $early + $balance_keep} {
      break
    }
    set name "clock_balance_[incr balanced]"
    lassign [$gate getLocation] x y
    set buffer [insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $gate_name/CLK] \
      -buffer_name $name -net_name ${name}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set_dont_touch $buffer
    estimate_parasitics -placement
    incr added
    set early [early_capture $bank]
    puts [format "Gated branch %s: %.3f ns early after buffer %d" $gate_name $early $added]
  }
}
puts "Gated branches: $balanced balance buffers"
