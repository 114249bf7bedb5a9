# One flip-flop's power at the typical corner, with its pins' activity set by hand, in whichever
# timing engine runs the script. The run script compares the engine of sign-off's power check with
# the project's power session, on the kit's Liberty and on a copy without the default clock group.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(PLATFORM_DIR)
set srams $::env(SRAMS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_liberty $::env(LIBERTY)
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# Activity of a register that holds a constant: clock at 125 MHz, data still, reset released,
# scan input as in the workload
set flop [get_cells $::env(FLOP)]
if {[llength $flop] != 1} {
  puts "ERROR: no single cell $::env(FLOP)"
  exit 1
}
set name [get_full_name $flop]
foreach {pin density duty} [list CLK $::env(CLOCK_DENSITY) 0.5 D 0 0 Q 0 0 RESET_B 0 1 SCD 0.03 0.5 SCE 0 0] {
  set_power_activity -pins [get_pins $name/$pin] -density $density -duty $duty
}

report_power -instances $flop -digits 6 -format json > $::env(POWER_OUT)
