# das_top_4k: the 4,096-bin derivative, with four copies of das_band_4k as a hardened partition.
# Limits from the requirements, with the core clock of the 125 MHz grade.
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                    # ceiling: twice the planned 13,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                # the top's share of the 3% static drop per rail

[routing]
top_layer = "TopMetal1"          # the top routes signals up to TopMetal1
top_supply_layer = "TopMetal2"   # TopMetal2 is power only

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]    # hold 50 ps, setup 0.26 ns

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0                  # core clock, 125 MHz at slow, 1.08 V, 125 C

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0                 # scan shift, 25 MHz

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40.0                 # ring clock, 25 MHz, asynchronous to clk

# Port budgets. For each key the first entry that matches binds, so the named ones come first.
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 3.5]            # ADC input delay

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 3.9]           # stream output delay

[[timing.port]]
name = ["launch_*"]
modes = ["func"]
output_ns = [0.0, 4.3]           # strobes to pads
load_ff = 60                     # an output pad's core-side input (37 fF) and its route

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 16.0]           # ring ports
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]           # scan shift at 25 MHz: a quarter of the period on each side
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.0]            # any other port in functional use: half the period
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"          # the converter interface and packet engine drive and load the pins
load_ff = 15

[[goal]]
figure = "bench_bins_per_kcycle" # FIGURE bins_per_kcycle: stream words per 1000 clocks while all four bands stream
min = 1000

[[goal]]
figure = "die_area_um2"          # the 5:1 strip that 56% utilization gives with 1024-word memories
max = 6100000
