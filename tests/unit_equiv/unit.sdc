# One unit of the band partition alone, on the core clock at the slow corner

create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test control, low in functional operation
set_case_analysis 0 [get_ports scan_en]

# The unit's neighbours are registers of the partition
set_input_delay 0.4 -clock clk [all_inputs]
set_output_delay 0.0 -clock clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.015 [all_outputs]
