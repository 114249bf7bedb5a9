# Scan chains, stitched by location

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl

read_db $results/pdn.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# First placement
# A plain wire-length placement gives the flops the places by which the chains
# are ordered.
global_placement -density 0.65

# Driver of a net, or NULL
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock of a register
# Follows the clock pin back through buffers, inverters and clock gates to a port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops by clock
# Chains 0 to 6 hold the clk registers, chain 7 the ring_clk registers.
set flops(clk) {}
set flops(ring_clk) {}
set unused_spares 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }

  # An unused spare flip-flop is clocked by a tie and holds no place on a chain
  set clock_net [[$inst findITerm CLK] getNet]
  if {[string match spare_* [$inst getName]] && $clock_net ne "NULL"} {
    set driver [driver_of $clock_net]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      incr unused_spares
      continue
    }
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    error "scan flop [$inst getName] is clocked by '$clock', which no chain takes"
  }
  lappend flops($clock) $inst
}

# Runs of flops
# Where a flop's output feeds only the data input of the next flop, the two stay
# together in that order. A synchronizer's first stage is therefore always
# followed by its second and never ends a chain.
proc next_in_run {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdfrbp* [[$next getMaster] getName]]} {
    return ""
  }
  return $next
}

proc runs_of {insts} {
  array set follower {}
  array set has_predecessor {}
  array set member {}
  foreach inst $insts {
    set member([$inst getName]) 1
  }
  foreach inst $insts {
    set next [next_in_run $inst]
    if {$next ne "" && [info exists member([$next getName])]} {
      set follower([$inst getName]) $next
      set has_predecessor([$next getName]) 1
    }
  }
  set runs {}
  array set taken {}
  foreach inst $insts {
    if {[info exists has_predecessor([$inst getName])]} {
      continue
    }
    set run {}
    for {set flop $inst} {$flop ne "" && ![info exists taken([$flop getName])]} {} {
      lappend run $flop
      set taken([$flop getName]) 1
      set flop [expr {[info exists follower([$flop getName])] ? $follower([$flop getName]) : ""}]
    }
    lappend runs $run
  }
  # A closed ring of flops has no first flop: it joins as one run
  foreach inst $insts {
    if {![info exists taken([$inst getName])]} {
      set run {}
      for {set flop $inst} {$flop ne "" && ![info exists taken([$flop getName])]} {} {
        lappend run $flop
        set taken([$flop getName]) 1
        set flop [expr {[info exists follower([$flop getName])] ? $follower([$flop getName]) : ""}]
      }
      lappend runs $run
    }
  }
  return $runs
}

# Order within a chain
# Runs sit in bands of equal flop count from south to north, one band a chain.
# Each band is walked from west to east in columns, up one column and down the
# next, so that the chain runs from its west input to its east output.
proc run_place {run} {
  set box [[lindex $run 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc serpentine {runs} {
  set count 0
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach run $runs {
    lassign [run_place $run] x y
    incr count [llength $run]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set area [expr {max(1.0, ($x_max - $x_min) * ($y_max - $y_min))}]
  set column [expr {max(1.0, sqrt(3.0 * $area / max(1, $count)))}]
  set keyed {}
  foreach run $runs {
    lassign [run_place $run] x y
    set index [expr {int(($x - $x_min) / $column)}]
    set height [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $height $run]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  # The chain must end on a flop that feeds no lone data input of another flop,
  # which a synchronizer's first stage does: the last such run goes to the end.
  for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
    if {[next_in_run [lindex $ordered $index end]] eq ""} {
      set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
      break
    }
  }
  return [concat {*}$ordered]
}

proc split_into_bands {runs band_count} {
  set total 0
  foreach run $runs {
    incr total [llength $run]
  }
  set bands {}
  set band {}
  set filled 0
  set limit [expr {double($total) / $band_count}]
  set keyed {}
  foreach run $runs {
    lappend keyed [list [lindex [run_place $run] 1] $run]
  }
  foreach item [lsort -real -index 0 $keyed] {
    set run [lindex $item 1]
    if {$filled >= $limit * ([llength $bands] + 1) && [llength $bands] < $band_count - 1} {
      lappend bands $band
      set band {}
    }
    lappend band $run
    incr filled [llength $run]
  }
  lappend bands $band
  while {[llength $bands] < $band_count} {
    lappend bands {}
  }
  return $bands
}

set chains [split_into_bands [runs_of $flops(clk)] 7]
lappend chains [lindex [split_into_bands [runs_of $flops(ring_clk)] 1] 0]
puts "Scan flops: [llength $flops(clk)] on clk, [llength $flops(ring_clk)] on ring_clk, $unused_spares unused spares left out"

# Chain ends
# A partition's chains enter on scan_w and leave on scan_e. The top's chains
# come back from the copies at the east copy's scan_e pins and leave on scan_out.
proc net_of {block term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $term connect $net
  }
  return $net
}

# Buffer of a port: the only load of an input, or the driver of an output
proc port_buffer {port} {
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

set db [ord::get_db]
set heads {}
set tails {}
if {[$block findBTerm {scan_w[0]}] ne "NULL"} {
  for {set c 0} {$c < 8} {incr c} {
    # Scan inputs that the netlist leaves unread get their port buffer here
    set port [$block findBTerm "scan_w\[$c\]"]
    set buffer [port_buffer $port]
    if {$buffer eq ""} {
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_w_buffer_$c"]
      [$buffer findITerm A] connect [net_of $block $port]
      lassign [$port getFirstPinLocation] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    lappend heads [net_of $block [$buffer findITerm X]]
    lappend tails [$block findBTerm "scan_e\[$c\]"]
  }
} else {
  set east_copy ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BAND_LEVEL) &&
        ($east_copy eq "" || [[$inst getBBox] xMin] > [[$east_copy getBBox] xMin])} {
      set east_copy $inst
    }
  }
  for {set c 0} {$c < 8} {incr c} {
    lappend heads [net_of $block [$east_copy findITerm "scan_e\[$c\]"]]
    lappend tails [$block findBTerm "scan_out\[$c\]"]
  }
}

# Stitching
# The last flop drives the output port's buffer, or the port itself, in place of
# the tie that held it low; the tie goes once it drives nothing.
foreach chain $chains head $heads tail $tails index {0 1 2 3 4 5 6 7} {
  set previous $head
  set order [serpentine $chain]
  set length 0.0
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [net_of $block [$flop findITerm Q]]
    lassign [run_place [list $flop]] x y
    if {[info exists last_x]} {
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
  }
  unset -nocomplain last_x last_y

  set buffer [port_buffer $tail]
  set end [expr {$buffer ne "" ? [$buffer findITerm A] : $tail}]
  set old [$end getNet]
  $end disconnect
  $end connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [driver_of $old]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old
    }
  }
  puts [format "Chain %d: %d flops to %s, %.0f um between flops" \
    $index [llength $order] [$tail getName] [expr {$length / $dbu}]]
}

write_db $results/stitch.odb
write_def $results/stitch.def
