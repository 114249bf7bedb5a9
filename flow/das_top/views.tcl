# Views of the routed top: its abstract, and one timing view a session

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl

read_db $results/final.odb
file mkdir $results/views

if {$::env(VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $results/views/das_top.lef
} else {
  # With a single corner loaded, the view gets that corner's clock-to-output and
  # not the slow one, which would hide hold misses in a design above this one.
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set corner [lindex $corners 0]
  write_timing_model -scene $corner -library_name das_top_$corner $results/views/das_top_$corner.lib
}
