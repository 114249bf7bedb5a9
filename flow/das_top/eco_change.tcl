# Metal-only functional ECO on the top's routed base, built from its spare cells

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl

read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_modes $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names
# The patch gives names as the netlist prints them, and the database keeps the
# brackets of a flattened name escaped.
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "the base has no instance $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tie {net} {
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# Free spares
# A spare is free while every input sits on a tie net.
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]] || [string match *_tie* [$inst getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![is_tie $net]} {
        set used 1
      }
    }
  }
  if {!$used} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# Where each patch cell belongs
# A cell sits at the mean of the base cells on its data nets. Clock, reset and scan
# pins reach far, so they count for nothing, and a cell with no base neighbour
# takes the mean of the patch cells around it.
set moved_to [dict create]
foreach move $eco_moves {
  lassign $move instance pin from to
  dict lappend moved_to $to $instance
}
set far_pins {CLK RESET_B SCE SCD}
set anchor [dict create]
set links [dict create]
foreach cell $eco_cells {
  lassign $cell name kind pins
  set points {}
  foreach {pin net_name} $pins {
    if {$pin in $far_pins || [string match "tie *" $net_name]} {
      continue
    }
    dict lappend links $net_name $name
    if {[dict exists $moved_to $net_name]} {
      foreach instance [dict get $moved_to $net_name] {
        lappend points [centre [find_inst $instance]]
      }
    }
    set net [find_net $net_name]
    if {$net ne "NULL" && [llength [$net getITerms]] <= 16} {
      foreach iterm [$net getITerms] {
        lappend points [centre [$iterm getInst]]
      }
    }
  }
  if {[llength $points]} {
    set sx 0
    set sy 0
    foreach point $points {
      incr sx [lindex $point 0]
      incr sy [lindex $point 1]
    }
    dict set anchor $name [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
}
for {set round 0} {$round < 4} {incr round} {
  foreach cell $eco_cells {
    lassign $cell name kind pins
    if {[dict exists $anchor $name]} {
      continue
    }
    set points {}
    foreach {pin net_name} $pins {
      if {[dict exists $links $net_name]} {
        foreach other [dict get $links $net_name] {
          if {[dict exists $anchor $other]} {
            lappend points [dict get $anchor $other]
          }
        }
      }
    }
    if {[llength $points]} {
      set sx 0
      set sy 0
      foreach point $points {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
      }
      dict set anchor $name [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
  }
}

# Spares for the patch
# Flip-flops choose first, then the gates, each the nearest free spare of its kind.
set spare_of [dict create]
foreach cell [concat [lsearch -all -inline -index 1 $eco_cells sg13g2_sdfrbp_1] \
                [lsearch -all -inline -not -index 1 $eco_cells sg13g2_sdfrbp_1]] {
  lassign $cell name kind pins
  if {![dict exists $anchor $name]} {
    error "patch cell $name has no net that places it"
  }
  lassign [dict get $anchor $name] ax ay
  set best {}
  set best_distance inf
  foreach inst [dict get $free $kind] {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq ""} {
    error "no free spare $kind is left for $name"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set spare_of $name $best
  puts [format "ECO cell %s: %s %s, %.1f um from its place" $name $kind [$best getName] [expr {$best_distance / $dbu}]]
}

# Branches of a tree
# A clock, reset or scan enable reaches its loads through buffers. The branch that
# serves a new load is the nearest one with room under the fanout limit of 8.
proc tree_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return $net
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
}

proc loads_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ([[$iterm getMTerm] getSigType] eq "CLOCK" && ![$iterm isOutputSignal])} {
      incr count
    }
  }
  return $count
}

# A leaf branch drives flip-flops or clock gates of the top, not buffers and not a
# copy's pass-through, and is taken first: a trunk's load moves every branch below
# it, and a branch that feeds a copy sits near the root, so a register there would
# be clocked far earlier than its bank.
proc leaf_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^sg13g2_(s?df|s?lgcp)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The polarity of a branch counts its inverters from the root
proc inverted_from {net root} {
  set inverted 0
  set walk $net
  while {$walk ne $root} {
    set driver [driver_of $walk]
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set walk [$iterm getNet]
      }
    }
  }
  return $inverted
}

proc nearest_net {nets x y} {
  set best NULL
  set best_distance inf
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [centre [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

proc take_buffer {x y} {
  set best {}
  set best_distance inf
  foreach spare [dict get $::free sg13g2_buf_2] {
    lassign [centre $spare] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $spare
    }
  }
  if {$best eq ""} {
    error "no free spare buffer is left"
  }
  dict set ::free sg13g2_buf_2 [lsearch -all -inline -not -exact [dict get $::free sg13g2_buf_2] $best]
  $best setDoNotTouch 0
  return $best
}

# Where every leaf is full, the new load takes a spare buffer of its own on the
# net that drives the nearest leaf buffers, so that it sits one buffer below the
# trunk like its bank.
proc branch_for {root inst} {
  lassign [centre $inst] x y
  set nets [tree_nets $root]
  set leaves {}
  set parents {}
  foreach net $nets {
    if {[inverted_from $net $root]} {
      continue
    }
    if {[leaf_of $net]} {
      if {[loads_of $net] < 8} {
        lappend leaves $net
      }
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [leaf_of [$output getNet]]} {
          if {[loads_of $net] < 8 && $net ni $parents} {
            lappend parents $net
          }
        }
      }
    }
  }
  set best [nearest_net $leaves $x $y]
  if {$best ne "NULL"} {
    return $best
  }
  set parent [nearest_net $parents $x $y]
  if {$parent eq "NULL"} {
    error "no branch of [$root getName] has room for [$inst getName]"
  }
  set buffer [take_buffer $x $y]
  set branch [odb::dbNet_create $::block [$inst getName]_branch]
  reconnect [$buffer findITerm A] $parent
  reconnect [$buffer findITerm X] $branch
  dict set ::spare_of [$inst getName]_branch $buffer
  puts "ECO branch: [$inst getName] on a spare buffer [$buffer getName] below [$parent getName]"
  return $branch
}

# Spare gates lose their do-not-touch once used, like any other cell
dict for {name inst} $spare_of {
  $inst setDoNotTouch 0
}

# Global routing is opened before the netlist changes, so that only the nets that
# the patch touches are routed again. Their global routes stay below Metal5, so
# that the upper layers keep the base's wires where the router can. Detailed
# routing keeps the whole stack: confined to Metal4 it cannot finish around the
# base's upper wires.
set_routing_layers -signal Metal2-$::env(ECO_ROUTE_TOP) -clock Metal2-$::env(ECO_ROUTE_TOP)
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc net_for {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Moved pins
foreach move $eco_moves {
  lassign $move instance pin from to
  set iterm [[find_inst $instance] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne [[find_net $from] getName]} {
    error "pin $instance/$pin is not on $from"
  }
  reconnect $iterm [net_for $to]
}

# Patch cells on their spares
# Clock, reset and scan enable go to the nearest branch of the base's own tree.
# Inputs that the patch ties stay on the spare's tie.
foreach cell $eco_cells {
  lassign $cell name kind pins
  set inst [dict get $spare_of $name]
  foreach {pin net_name} $pins {
    if {[string match "tie *" $net_name]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$pin in {CLK RESET_B SCE}} {
      set net [branch_for [tree_root [find_net $net_name]] $inst]
    } elseif {$pin eq "SCD"} {
      continue
    } else {
      set net [net_for $net_name]
    }
    reconnect $iterm $net
  }
}

# New registers
# The reference's clocks must hold: each register hangs on a branch of the same
# gate or port that the patch names, never on another.
foreach register $eco_registers {
  lassign $register name kind source reset reference
  set inst [dict get $spare_of $name]
  set clock [[$inst findITerm CLK] getNet]
  set root [tree_root $clock]
  if {$kind eq "gate"} {
    set gate [find_inst $source]
    set gate_out NULL
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate_out [$iterm getNet]
      }
    }
    if {[$root getName] ne [$gate_out getName]} {
      error "$name ($reference) is clocked from [$root getName], not from gate $source"
    }
  } elseif {[$root getName] ne [[find_net $source] getName]} {
    error "$name ($reference) is clocked from [$root getName], not from port $source"
  }
  puts "ECO register $reference: [$inst getName] on [$clock getName]"
}

# Scan
# Each new flip-flop joins a chain of its own clock domain beside its nearest
# chain neighbour: it takes that neighbour's scan input and passes its own output
# on. A link out of a synchronizer's first stage is never cut, so no chain ends
# or restarts inside a synchronizer.
proc clock_port {net} {
  set root [tree_root $net]
  set driver [driver_of $root]
  if {$driver eq "NULL"} {
    return [$root getName]
  }
  set gate [$driver getInst]
  foreach iterm [$gate getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return [clock_port [$iterm getNet]]
    }
  }
  return [$root getName]
}

set chain_links {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set scan_in [[$inst findITerm SCD] getNet]
  if {$scan_in eq "NULL"} {
    continue
  }
  set driver [driver_of $scan_in]
  if {$driver eq "NULL" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[string match *sync* [[$driver getInst] getName]] || [string match *sync* [$inst getName]]} {
    continue
  }
  lappend chain_links [list $inst [$driver getInst]]
}

foreach register $eco_registers {
  lassign $register name kind source reset reference
  set inst [dict get $spare_of $name]
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  lassign [centre $inst] x y
  set best {}
  set best_distance inf
  foreach link $chain_links {
    lassign $link next previous
    if {[clock_port [[$next findITerm CLK] getNet]] ne $domain} {
      continue
    }
    lassign [centre $next] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $link
    }
  }
  if {$best eq ""} {
    error "no chain link on $domain for $name"
  }
  lassign $best next previous
  set chain_net [[$next findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  reconnect [$inst findITerm SCD] $chain_net

  # The new register's clock branch is not its chain neighbour's, so the link passes
  # a spare buffer beside the neighbour, which holds the scan data past the skew.
  lassign [centre $next] nx ny
  set buffer {}
  set buffer_distance inf
  foreach spare [dict get $free sg13g2_buf_2] {
    lassign [centre $spare] bx by
    set distance [expr {abs($bx - $nx) + abs($by - $ny)}]
    if {$distance < $buffer_distance} {
      set buffer_distance $distance
      set buffer $spare
    }
  }
  if {$buffer eq ""} {
    error "no free spare buffer is left for the scan link of $name"
  }
  dict set free sg13g2_buf_2 [lsearch -all -inline -not -exact [dict get $free sg13g2_buf_2] $buffer]
  $buffer setDoNotTouch 0
  set link [odb::dbNet_create $block ${name}_scan]
  reconnect [$buffer findITerm A] $output
  reconnect [$buffer findITerm X] $link
  reconnect [$next findITerm SCD] $link
  dict set spare_of ${name}_scan $buffer
  set chain_links [lsearch -all -inline -not -exact $chain_links $best]
  lappend chain_links [list $next $inst]
  puts [format "ECO scan: %s joins the %s chain between %s and %s, through %s" [$inst getName] $domain \
    [$previous getName] [$next getName] [$buffer getName]]
}

# Fanout
# A gate that takes over the loads of a buffered net can drive more than the
# Liberty's limit of 8. It keeps the seven nearest loads and passes the others to
# spare buffers placed among them, seven a buffer.

set split 0
dict for {name inst} $spare_of {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    lassign [centre $inst] dx dy
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lassign [centre [$iterm getInst]] lx ly
        lappend loads [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $iterm]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set loads [lsort -real -index 0 $loads]
    set far [lrange $loads 7 end]
    for {set first 0} {$first < [llength $far]} {incr first 7} {
      set group [lrange $far $first [expr {$first + 6}]]
      set sx 0
      set sy 0
      foreach entry $group {
        lassign [centre [[lindex $entry 1] getInst]] lx ly
        incr sx $lx
        incr sy $ly
      }
      set buffer [take_buffer [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      set branch [odb::dbNet_create $block ${name}_fanout$first]
      reconnect [$buffer findITerm A] $net
      reconnect [$buffer findITerm X] $branch
      foreach entry $group {
        reconnect [lindex $entry 1] $branch
      }
      dict set spare_of ${name}_fanout$first $buffer
      incr split
    }
    puts "ECO fanout: [$inst getName] keeps 7 of [llength $loads] loads, the others through spare buffers"
  }
}

# Only the touched nets lose their wires
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: [dict size $spare_of] spares used, $rerouted nets routed again"
global_connect
global_route -end_incremental

file mkdir $results/reports
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
  -output_drc $results/reports/change_drc.rpt -verbose 1
check_antennas -report_file $results/reports/change_antennas.rpt
check_placement -verbose

write_db $results/change.odb
write_def $results/change.def
