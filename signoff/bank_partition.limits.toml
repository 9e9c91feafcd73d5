kind = "block"
kit = "asap7"

# planned size is 33,000 cells at 16 pending entries; the bar is twice that
cells = 66000

[limits]
# the 2% static drop per rail is shared: 0.6% here and 1.4% at the top
ir_drop_pct = 0.6

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 1.5

# core clock, the 1.5 GHz speed grade (1.35 GHz up to release 2.0)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.022]

# register ring, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# outline fixed at RTL freeze, at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 18400

# power at TT on the workload run: release 2.0's energy per cycle outside the
# SRAMs' allowance (15.04 mW at 1.35 GHz) scaled to 1.5 GHz with 10% for
# faster cells, plus the allowance of 8 x 1.5 mW
[[goal]]
figure = "power_mw"
max = 30.4
