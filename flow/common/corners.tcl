# Libraries and corners, read by every stage

set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

set_thread_count 4

# Timing views
# A session that writes a timing view loads its own corner alone.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
set stdcell_view(slow) sg13g2_stdcell_slow_1p08V_125C
set stdcell_view(typ) sg13g2_stdcell_typ_1p20V_25C
set stdcell_view(fast) sg13g2_stdcell_fast_1p32V_m40C
set sram_view(slow) slow_1p08V_125C
set sram_view(typ) typ_1p20V_25C
set sram_view(fast) fast_1p32V_m55C
foreach corner $corners {
  set corner_libs($corner) [list $platform_dir/lib/$stdcell_view($corner).lib]
  foreach sram $::env(SRAM_MACROS) {
    lappend corner_libs($corner) $sram_dir/lib/${sram}_$sram_view($corner).lib
  }

  # A top reads its hardened partition's views as well
  if {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS) ne ""} {
    lappend corner_libs($corner) {*}[glob $::env(BLOCK_VIEWS)/*_$corner.lib]
  }
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# Constraints of both modes
# Repair and reports from the clock tree on see scan shift beside the functional
# mode: shift has its own bounds (the reset through the synchronizer bypass) that
# functional timing never reaches. Each mode reads the same SDC, and shift gets a
# scene at every corner, named CORNER_shift.
proc read_modes {sdc} {
  global corners corner_libs
  foreach mode {func shift} {
    set ::env(TIMING_MODE) $mode
    read_sdc -mode $mode $sdc
  }
  set ::env(TIMING_MODE) func
  foreach corner $corners {
    if {[lsearch [lmap scene [sta::scenes] {$scene name}] ${corner}_shift] < 0} {
      define_scene ${corner}_shift -mode shift -liberty $corner_libs($corner)
    }
  }
}

# Extracted parasitics, PREFIX_CORNER.spef, on every scene of the session
# Read once before the constraints and again after them, as sign-off reads them.
# The port delays take their reference register from the clock arrivals that the
# SDC sees, and on wires still unread it picked one 4 to 9 ps off on port paths.
# read_spef -corner annotates only the scene of that name. Shift scenes left out
# are timed without wires, which once read hold into the SRAM data pins 0.4 ns
# worse than sign-off.
proc read_scene_parasitics {prefix} {
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    regsub {_shift$} $scene {} corner
    read_spef -corner $scene ${prefix}_$corner.spef
  }
}

# Cells kept out of repair
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2 */sg13g2_antennanp */sg13g2_fill_* */sg13g2_decap_*}]
