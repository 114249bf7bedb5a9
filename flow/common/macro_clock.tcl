# Early clock for the SRAMs
#
# A level with a macro clock lead clocks its SRAMs that much ahead of the mean
# arrival at its registers, so that read data that come late in the cycle still
# make the register at the macro's pins. The clock pins leave the tree's net before
# the tree is built, and afterwards get a branch of their own from the root: a
# repeater every 300 um on the way to the pins' centroid, a trunk buffer there and
# one buffer beside each pin. The branch is then matched to the lead. Where it comes
# out early by more than the lead, buffers go ahead of its trunk. Where the root
# cannot give the whole lead, buffers go ahead of the registers' tree instead, so
# that every register branch is made later.

# Lead by level, in ns: the routed read path's deficit in the starting record plus a
# margin of 0.4 ns (plan: SRAM read timing). Release 2.0's levels have none.
set macro_clock_lead [dict create das_band_4k 0.75 das_top_4k 0.65]

set macro_branch_cell sg13g2_buf_8
set macro_leaf_cell sg13g2_buf_4
set macro_delay_cell sg13g2_buf_2
set macro_coarse_delay_cell sg13g2_dlygate4sd3_1
set macro_coarse_step 0.6
set macro_repeater_distance 300.0
set macro_lead_tolerance 0.05
set macro_delay_limit 12

# Clock pins of the SRAMs on a net
proc sram_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match RM_IHPSG13_* [$master getName]] && [[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Takes the SRAMs' clock pins off a net and returns their names
proc detach_sram_clocks {net} {
  set names {}
  foreach iterm [sram_clock_pins $net] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
  }
  return $names
}

# Midway between the early and late rising arrival at a pin, at one scene
proc pin_mean_arrival {pin_name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin_name]]
  if {![regexp {\(\S+ \^\) r ([-\d.e]+):([-\d.e]+)} $text -> early late]} {
    error "no clock arrives at $pin_name"
  }
  return [expr {($early + $late) / 2}]
}

# Lead of the SRAM clock pins over the registers' mean arrival, the least and the most
proc sram_clock_lead {clock pins scene} {
  set registers [mean_clock_arrival $clock $scene]
  set leads [lmap pin $pins {expr {$registers - [pin_mean_arrival $pin $scene]}}]
  return [list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $registers]
}

# A buffer of the given master at a place, from one net onto a new one
proc branch_buffer {block master_name name input_net x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The branch from the root net to the SRAM clock pins; returns its buffers
proc build_sram_branch {root_net pin_names prefix} {
  global macro_branch_cell macro_leaf_cell macro_repeater_distance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffers {}

  # Centroid of the pins, and where the root's driver stands
  set points {}
  foreach name $pin_names {
    lassign [split $name /] inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
  }
  set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  foreach bterm [$root_net getBTerms] {
    lassign [$bterm getFirstPinLocation] found root_x root_y
  }
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found root_x root_y
    }
  }
  set root_x [expr {double($root_x) / $dbu}]
  set root_y [expr {double($root_y) / $dbu}]

  # Repeaters on the way, then the trunk buffer at the centroid
  set distance [expr {abs($centre_x - $root_x) + abs($centre_y - $root_y)}]
  set steps [expr {max(1, int(ceil($distance / $macro_repeater_distance)))}]
  set net $root_net
  for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set x [expr {$root_x + $share * ($centre_x - $root_x)}]
    set y [expr {$root_y + $share * ($centre_y - $root_y)}]
    set buffer [branch_buffer $block $macro_branch_cell ${prefix}_trunk_$step $net $x $y]
    lappend buffers $buffer
    set net [[$buffer findITerm X] getNet]
  }

  # One leaf buffer beside each pin
  set index 0
  foreach point $points {
    lassign $point x y iterm
    set buffer [branch_buffer $block $macro_leaf_cell ${prefix}_leaf_$index $net $x $y]
    $iterm connect [[$buffer findITerm X] getNet]
    lappend buffers $buffer
    incr index
  }
  return $buffers
}

# A buffer ahead of the given input pins, on the net that feeds them; returns its
# input pin. The tree stage marks the branch's cells dont_touch once it is matched.
proc delay_ahead {pins name {master ""}} {
  global macro_delay_cell
  if {$master eq ""} {
    set master $macro_delay_cell
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set first [lindex $pins 0]
  lassign [split $first /] inst_name pin
  lassign [[$block findInst $inst_name] getLocation] x y
  set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $pins] -buffer_name $name \
    -net_name ${name}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  return [get_full_name $buffer]/A
}

# Matches the branch to the lead: buffers ahead of the branch's first repeater while
# the pins come too early, a delay cell first where they are early by more than a
# coarse step, and buffers ahead of the registers' tree while they come too late
proc match_sram_lead {clock root_net pin_names lead prefix} {
  global macro_lead_tolerance macro_delay_limit macro_coarse_delay_cell macro_coarse_step
  set branch_head [list ${prefix}_trunk_1/A]
  set tree_head {}
  foreach iterm [$root_net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ![string match ${prefix}_* $inst_name]} {
      lappend tree_head "$inst_name/[[$iterm getMTerm] getName]"
    }
  }
  estimate_parasitics -placement
  lassign [sram_clock_lead $clock $pin_names slow] least most registers
  puts [format "SRAM clock %s: lead %.3f to %.3f ns over the registers' mean %.3f ns, target %.3f ns" \
    $clock $least $most $registers $lead]
  set added 0
  while {$added < $macro_delay_limit} {
    if {$most > $lead + $macro_lead_tolerance} {
      set master [expr {$most - $lead > $macro_coarse_step ? $macro_coarse_delay_cell : ""}]
      set branch_head [list [delay_ahead $branch_head ${prefix}_delay_[incr added] $master]]
    } elseif {$least < $lead - $macro_lead_tolerance} {
      set tree_head [list [delay_ahead $tree_head ${prefix}_registers_[incr added]]]
    } else {
      break
    }
    estimate_parasitics -placement
    lassign [sram_clock_lead $clock $pin_names slow] least most registers
    puts [format "SRAM clock %s: lead %.3f to %.3f ns after %d delay buffers" $clock $least $most $added]
  }
  return [list $least $most $registers $added]
}
