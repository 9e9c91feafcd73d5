include = "signoff/bank_partition.limits.toml"
design = "designs/bank_partition.json"

[files]
synth = "build/bank_partition/synth.v"
def = "build/bank_partition/final/final.def"
gds = "build/bank_partition/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bank_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# port budgets: each partition port is registered on both sides, and the
# partition takes 40% of the period, the top 60%, in every placement
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The ring reset input needs no entry: it comes synchronized to ring_clk from
# the top and is timed against that clock.
[[crossing]]
scheme = "synchroniser"
from = ["u_counters.snapshot_toggle_q"]
reason = "the counters' snapshot toggle enters the ring node's two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_counters.g_sub_bank[*].held_q"]
to = ["u_ring_node.g_copy[*].copy_q"]
reason = "the holding registers stay still from the toggle until the ring copies load them, and the copies' clock gate opens only on the synchronized toggle"
