# Views of the placed partition for the top

set flow_dir [file normalize [file dirname [info script]]/..]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl

read_db $results/place.odb
file mkdir $results/views

# Abstract
# Every layer that the partition uses is closed over its whole area, so that
# nothing of the top crosses a copy except through its pins.
if {$::env(VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $results/views/das_band.lef
} else {
  # Timing view of one corner
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set corner [lindex $corners 0]
  write_timing_model -scene $corner -library_name das_band_$corner $results/views/das_band_$corner.lib
}
