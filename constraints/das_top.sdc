# Block top, modes func and shift

set mode func
if {[info exists ::env(TIMING_MODE)]} { set mode $::env(TIMING_MODE) }
set clock_arrival /opt/signoff/sdc.tcl
if {[info exists ::env(CLOCK_ARRIVAL_TCL)]} { set clock_arrival $::env(CLOCK_ARRIVAL_TCL) }
set shift [expr {$mode eq "shift"}]

# Clocks
set core_period [expr {$shift ? 40.0 : 8.0}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Both scan controls are static within a mode: high for the whole of scan shift, low in
# functional operation, so each mode times only its own paths.
set_case_analysis $shift [get_ports {scan_en scan_mode}]

# Drivers and loads
# Timing views are written without the driving cell, which would otherwise be counted
# into every arc of the view.
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
    set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
}
set_load 0.015 [all_outputs]
set_load 0.060 [get_ports launch_strobe*]

source $clock_arrival
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Core clock: converter samples, launch strobes and result stream
set adc_in [expr {$shift ? 10.0 : 3.5}]
set strobe_out [expr {$shift ? 10.0 : 4.3}]
set stream_out [expr {$shift ? 10.0 : 3.9}]
set_input_delay {*}$core -max $adc_in [get_ports {adc_s0* adc_s1*}]
set_input_delay {*}$core -min 0.0 [get_ports {adc_s0* adc_s1*}]
set_output_delay {*}$core -max $strobe_out [get_ports launch_strobe*]
set_output_delay {*}$core -min 0.0 [get_ports launch_strobe*]
set stream [get_ports {out_valid out_phase* out_bin* out_band*}]
set_output_delay {*}$core -max $stream_out $stream
set_output_delay {*}$core -min 0.0 $stream

# Ring clock: configuration ring
set_input_delay {*}$ring -max 16.0 [get_ports ring_in*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in*]
set_output_delay {*}$ring -max 16.0 [get_ports ring_out*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out*]

# Scan chains: chain 7 holds ring clock registers, chains 0 to 6 core clock registers
set other_port [expr {$shift ? 10.0 : 4.0}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $other_port $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $other_port $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max $other_port [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max $other_port [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# In functional mode scan_en is low and no scan flop takes its scan data, but the
# copies' scan data checks do not follow scan_en. The chain inputs cross all four
# copies before band 0 takes them, so they get two cycles there, and stay timed
# against their clocks.
if {!$shift} {
    set_multicycle_path 2 -setup -from [get_ports scan_in*]
    # Hold stays at the launch edge, as for any two-cycle path
    set_multicycle_path 1 -hold -from [get_ports scan_in*]
}

# Resets
# Both resets are asserted asynchronously and released through synchronizers in the top
# and in every copy, so they are bounded, not timed to a clock. The start-up clears
# allow the copies a one-cycle difference in their reset release, so each reset is held
# to one period of its own clock from the port to every synchronizer and copy.
# The zero input delays only name the reset's clock: the copies' views check their reset
# pins against it, and a check that only an unclocked input reaches counts as
# unconstrained.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Ring reset, as the core reset
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n]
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
