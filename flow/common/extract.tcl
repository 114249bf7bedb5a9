# Parasitics of a routed level, one SPEF a corner

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Nominal extraction
# The layout is read from its DEF, so the cut layers keep the technology LEF's
# resistance. The stages' databases hold the platform's setRC.tcl values, a tenth
# of those, and vias make up most of the resistance of a routed net.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
set nominal $::env(EXTRACT_OUT)_nominal.spef
write_spef $nominal

# Corner copies
# Sign-off scales the nominal wire capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one, through the SPEF's capacitance unit, and keeps resistance.
set wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set channel [open $nominal]
set text [read $channel]
close $channel
foreach corner $corners {
  set scale [dict get $wire_cap_scale $corner]
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "no capacitance unit of 1 PF in $nominal"
  }
  set channel [open $::env(EXTRACT_OUT)_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
  puts "Extraction: $::env(EXTRACT_OUT)_$corner.spef, wire capacitance x $scale"
}
file delete $nominal
