# das_band_4k: the band partition of the 4,096-bin derivative, four identical copies in das_top_4k.
# Limits from the requirements, with the core clock of the 125 MHz grade.
# Port budgets of the partition are the project's own
# and stand in signoff/das_band_4k.toml, not here.
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                    # ceiling: twice the planned 17,000 cells of one partition

[limits]
ir_drop_pct = 1.5                # the partition's share of the 3% static drop per rail

[routing]
top_layer = "Metal5"             # partitions route signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"   # and carry their grid on TopMetal1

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

[[goal]]
figure = "die_area_um2"          # the outline that 56% utilization gives with 1024-word memories
max = 1220000
