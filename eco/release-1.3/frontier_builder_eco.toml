include = "signoff/frontier_builder.limits.toml"
design = "build/eco/design.json"
# the GDS holds eight copies of the partition, so its decks run long
patience = 2

[files]
synth = "build/eco/frontier_builder/synth.v"
def = "build/eco/frontier_builder/final/final.def"
gds = "build/eco/frontier_builder/final/final.gds"

# release 1.3 changes metal and vias only, on the top as release 1.2.1 left it
[frozen]
start = "build/frontier_builder/final/final.def"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline"]
# the spare registers that the change uses take the names that synthesis of
# the patched RTL gives them, so that equivalence and the crossing entries find
# them; placement reads a rename as a removal, while base_layers shows every
# cell where it stood
except = ["spare_g14_register_0", "spare_g14_register_1", "spare_g16_register_0"]
reason = "renamed in place to u_phase_control.dropped, u_phase_control.status_word[6] and u_ring_node.core_status[6]"

# setup at SS at 2% of the period, beyond met timing, as in release 1.1
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[mode]]
name = "func"
sdc = ["constraints/frontier_builder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frontier_builder.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "bank_partition"
lef = "build/bank_partition/views/bank_partition.lef"
gds = "build/bank_partition/final/final.gds"
lib = { slow = "build/bank_partition/views/bank_partition_SS.lib", typical = "build/bank_partition/views/bank_partition_TT.lib", fast = "build/bank_partition/views/bank_partition_FF.lib" }
report = "build/signoff/bank_partition.full/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
reason = "outside reset pins, each synchronized before use"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.core_in_reset"]
reason = "the core reset flag enters the ring node's two-stage synchronizer, which sets the status word to reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_reset_flag"]
reason = "the ring reset flag enters the phase control's two-stage synchronizer, which holds the command handshake while the ring is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.command_toggle", "u_phase_control.command_acknowledge"]
reason = "command handshake: the request toggle and its acknowledge each enter a two-stage synchronizer on the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_phase_control.status_toggle", "u_ring_node.status_seen"]
reason = "status handshake: the toggle and its acknowledge each enter a two-stage synchronizer on the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.snapshot_toggle", "u_phase_control.snapshot_acknowledge"]
reason = "snapshot handshake: the request toggle and its acknowledge each enter a two-stage synchronizer on the other side"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command_code", "u_ring_node.command_base"]
to = ["u_phase_control.hold_code", "u_phase_control.hold_valid", "u_phase_control.hold_base"]
reason = "the ring node keeps the command code and pass base still while the command is busy, and the core loads its holding registers only when the synchronized command toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_phase_control.status_word"]
to = ["u_ring_node.core_status"]
reason = "the core keeps the status word still from its toggle until the acknowledge returns, and the ring node loads its copy only when the synchronized status toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_phase_control.snapshot_counts", "u_egress.emitted_copy"]
to = ["u_ring_node.counts"]
reason = "the counter copies load on the snapshot pulse ahead of the acknowledge and then stay still, and the ring node loads them only when the synchronized acknowledge changes"

# scan chain ends carry no data in functional mode; they keep a small outside
# delay there so that they stay timed, and their real budget in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# shift mode keeps the functional budgets on the lanes and the ring, and gives
# the scan ports 30% of the shift period outside
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
