# Views of the routed partition for the top

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl

read_db $results/final.odb
file mkdir $results/views

# Abstract
# Every layer that the partition uses is closed over its whole area, so that
# nothing of the top crosses a copy except through its pins.
if {$::env(VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $results/views/das_band.lef
} else {
  # Timing view of one corner, behind the tree and on extracted wires
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set corner [lindex $corners 0]
  write_timing_model -scene $corner -library_name das_band_$corner $results/views/das_band_$corner.lib
}
