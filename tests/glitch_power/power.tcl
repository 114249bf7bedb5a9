# Power of one level at the typical corner from a dump of its activity. At the top the copies are
# their timing views, which carry no power, so the figure is the top's own logic and SRAMs.

set level $::env(LEVEL)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
if {$level eq "das_top"} {
  read_liberty $::env(BAND_VIEWS)/das_band_typ.lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_vcd -nets -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)

# Pins by the source of their activity, for the run script
set out $::env(POWER_OUT)
report_activity_annotation > $out.annotation
set file [open $out.annotation]
set text [read $file]
close $file
if {![regexp -line {^vcd\s+(\d+)$} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)$} $text -> unannotated]} {
  puts "ERROR: no pin counts in $out.annotation"
  exit 1
}
set file [open $out.pins w]
puts $file "$annotated $unannotated"
close $file

report_power -digits 4 -format json > $out
report_power -digits 4

# Every cell of the partition, for the figures per unit
if {$level eq "das_band"} {
  report_power -instances [get_cells *] -digits 6 -format json > $out.instances
}
