# Band partition, modes func and shift

set mode func
if {[info exists ::env(TIMING_MODE)]} { set mode $::env(TIMING_MODE) }
set clock_arrival /opt/signoff/sdc.tcl
if {[info exists ::env(CLOCK_ARRIVAL_TCL)]} { set clock_arrival $::env(CLOCK_ARRIVAL_TCL) }

proc bus_bits {name low high} {
    set bits {}
    for {set i $low} {$i <= $high} {incr i} { lappend bits "$name\[$i\]" }
    return [get_ports $bits]
}

# Clocks
set shift_period 40.0
set uncertainty 0.26
set core_period [expr {$mode eq "shift" ? $shift_period : 8.0}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup $uncertainty [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Both scan controls are static within a mode: high for the whole of scan shift, low in
# functional operation, so each mode times only its own paths.
set test_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports {scan_en scan_mode}]

# Drivers and loads
# Timing views are written without the driving cell, which would otherwise be counted
# into every arc of the view.
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
    set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
}
set_load 0.015 [all_outputs]

source $clock_arrival
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Budgets in ns from the band's mean clock arrival, one set for all four copies. The
# top launches westward lanes 0.8 ns before band 3's east port and each copy passes
# them on in at most 1.0 ns, so west lane L, which carries data in copies L to 3 only,
# arrives by 0.8 + (3 - L) x 1.0 ns: 3.8 ns for lane 0 at band 0. The band's result on
# east lane 0 crosses the copies east of it, each costing 1.0 ns plus the clock
# pass-through d = 0.5 ns because the sender is clocked later, and 0.8 ns of the top:
# 0.8 + 3 x 1.5 = 5.3 ns from band 0. The band keeps 1.0 ns at each east port, so its
# port delays are the period less uncertainty and 1.0 ns (6.74 ns at 8.0 ns), which covers both.
# Minimum delays are 0 because a lane and the clocks pass each copy through repeater
# chains of like length.
set port_share 1.0
set feedthrough 1.0
set pass_through 0.5
set neighbour_hop 1.5
set east_port [expr {$core_period - $uncertainty - $port_share}]

# Core clock: sample, launch and reference lane 0 in, result lane 0 out
set lane_inputs [concat [get_ports smp_e*] [get_ports {lch_e[0]}] [bus_bits ref_e 0 17]]
set_input_delay {*}$core -max $east_port $lane_inputs
set_input_delay {*}$core -min 0.0 $lane_inputs
set result_lane [bus_bits res_e 0 35]
set_output_delay {*}$core -max $east_port $result_lane
set_output_delay {*}$core -min 0.0 $result_lane

# Ring clock: ring from the west neighbour, ring to the east neighbour
# Band 0 takes its ring input from the top's ring register at the top's east edge, 1.2 ns
# from band 3, through four copies and 0.2 ns of turn-back: 1.2 + 4 x 1.0 + 0.2 = 5.4 ns.
set_input_delay {*}$ring -max 5.4 [get_ports ring_w*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_w*]
set_output_delay {*}$ring -max $neighbour_hop [get_ports ring_e*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_e*]

# Scan chains: chain 7 holds ring clock registers, chains 0 to 6 core clock registers
# Band 0 takes the chains from the top's scan inputs (10 ns in shift), 1.0 ns across the
# top, four copies and the turn-back: 10 + 1.0 + 4 x 1.0 + 0.2 = 15.2 ns.
set core_scan_in [bus_bits scan_w 0 6]
set core_scan_out [bus_bits scan_e 0 6]
set_input_delay {*}$core -max 15.2 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $neighbour_hop $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 15.2 [get_ports {scan_w[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_w[7]}]
set_output_delay {*}$ring -max $neighbour_hop [get_ports {scan_e[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_e[7]}]

# In functional mode scan_en is low and no scan flop takes its scan data, but the
# cells' scan data check does not follow scan_en. The chain inputs keep their shift
# mode budget there, which the functional period would break.
if {$mode eq "func"} {
    set_max_delay [expr {$shift_period - $uncertainty}] -ignore_clock_latency -from [get_ports scan_w*]
}

# Feedthroughs
# Lanes that only pass the copy are held to 1.0 ns port to port and get no port delay.
# The sample bus also feeds the band's input register and has an input delay, which
# counts from the mean clock arrival. Its west side gets an output delay against the
# same arrival, so the clock latency cancels and the feedthrough keeps 1.0 ns. The 10 ps
# keep the delay at or above its zero budget whatever register stands for the mean arrival.
set_output_delay {*}$core -max [expr {$core_period - $uncertainty - $east_port - $feedthrough + 0.01}] [get_ports smp_w*]
set_output_delay {*}$core -min 0.0 [get_ports smp_w*]
# Launch mark lanes 1 to 3
set_max_delay $feedthrough -from [get_ports {lch_e[1] lch_e[2] lch_e[3]}] -to [get_ports {lch_w[0] lch_w[1] lch_w[2]}]
# Reference lanes 1 to 3
set_max_delay $feedthrough -from [bus_bits ref_e 18 71] -to [bus_bits ref_w 0 53]
# Result lanes of the west neighbours
set_max_delay $feedthrough -from [get_ports res_w*] -to [bus_bits res_e 36 143]
# Outbound ring lane
set_max_delay $feedthrough -from [get_ports ringft_e*] -to [get_ports ringft_w*]
# Outbound scan lane
set_max_delay $feedthrough -from [get_ports scanft_e*] -to [get_ports scanft_w*]

# Pass-throughs to the west neighbour
# Each copy delays the clocks and resets by d at most, which the budgets above count on.
set_max_delay $pass_through -from [get_ports clk] -to [get_ports clk_w]
# Ring clock pass-through, as the core clock
set_max_delay $pass_through -from [get_ports ring_clk] -to [get_ports ring_clk_w]
# Core reset pass-through, as the clocks
set_max_delay $pass_through -from [get_ports rst_n] -to [get_ports rst_n_w]
# Ring reset pass-through, as the clocks
set_max_delay $pass_through -from [get_ports ring_rst_n] -to [get_ports ring_rst_n_w]

# Resets
# Both resets are asserted asynchronously and released through the band's own
# synchronizers, so they are bounded, not timed to a clock. In shift mode they reach
# every register through the synchronizer bypass.
set reset_bound [expr {$mode eq "shift" ? 5.0 : $port_share}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No hold check on an asynchronous reset
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock crossings
# Configuration and status cross between clk and ring_clk by handshakes through
# two-stage synchronizers. Held data must settle within one core clock period, before
# the synchronized request can be seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Status and acknowledge, bounded alike
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
