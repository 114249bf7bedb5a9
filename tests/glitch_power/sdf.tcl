# Delays of the assembled block at the typical corner, for simulation with cell and wire delays

set out $::env(GLITCH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram $::env(SRAMS) {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}

read_verilog $::env(BAND_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_LEVEL)

# The top's parasitics, then the partition's for each copy
read_spef $::env(TOP_SPEF)
foreach copy {u_band0 u_band1 u_band2 u_band3} {
  read_spef -path $copy $::env(BAND_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Arcs that the mode's case analysis turns off (the scan select) still get their delays
write_sdf -digits 4 -include_typ -compute_unused_arcs $out/block_typ.sdf
