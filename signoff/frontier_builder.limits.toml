kind = "block"
kit = "asap7"

# planned size is 31,000 cells of top logic; the bar is twice that
cells = 62000

[limits]
# the 2% static drop per rail is shared: 1.4% here and 0.6% in each partition
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# west ingress lanes: the neighbor keeps the same share of the period as at
# 1.35 GHz, 300 of 740.7 ps
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

# east egress lanes, whose neighbor sits across the tile router: the same
# share of the period as at 1.35 GHz, 370 of 740.7 ps
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.25]

# ingress throughput over the steady state of the sustained workload
[[goal]]
figure = "bench_ingress_ids_per_cycle"
min = 16.0

# outline fixed at RTL freeze, from 62% starting utilization in each partition
[[goal]]
figure = "die_area_um2"
max = 211000

# power at TT on the workload run, over all levels: release 2.0's energy per
# cycle outside the SRAMs' allowance (140.79 mW at 1.35 GHz) scaled to 1.5 GHz
# with 10% for faster cells, plus the allowance of 64 x 1.5 mW
[[goal]]
figure = "power_mw"
max = 268.1
