# Views of the routed top: its abstract, and one timing view a session

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl

# The final database on the timing ECO's parasitics, or others (VIEW_PARASITICS)
set parasitics eco
if {[info exists ::env(VIEW_PARASITICS)]} {
  set parasitics $::env(VIEW_PARASITICS)
}
set view_dir $results/views
read_db $results/final.odb
file mkdir $view_dir

if {$::env(VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(LEVEL).lef
} elseif {$::env(VIEW) eq "constraints"} {
  # Constraints of one mode, with every value resolved, for the hand-off. The session
  # loads the slow and the fast corner with the final stage's parasitics, so that the
  # register that stands for the mean clock arrival is near the mean at both.
  set ::clock_tree_built 1
  read_scene_parasitics $results/parasitics/$parasitics
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set sdc $view_dir/$::env(LEVEL)_$::env(TIMING_MODE).sdc
  write_sdc -digits 6 $sdc

  # write_sdc names the slow library in every driving cell, which a session at
  # another corner cannot find, so the cell is left to be found by its name.
  set file [open $sdc]
  set text [read $file]
  close $file
  regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
} else {
  # Timing view of one corner, behind the tree, on the wires that sign-off extracts
  # (the final stage's parasitics), read before and after the constraints.
  # With a single corner loaded, the view gets that corner's clock-to-output and
  # not the slow one, which would hide hold misses in a design above this one.
  set ::clock_tree_built 1
  read_scene_parasitics $results/parasitics/$parasitics
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_scene_parasitics $results/parasitics/$parasitics
  set corner [lindex $corners 0]
  write_timing_model -scene $corner -library_name $::env(LEVEL)_$corner $view_dir/$::env(LEVEL)_$corner.lib
}
