# times in ps, capacitances in fF

# clocks
create_clock -name clk -period 666.7 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds the scan multiplexers and clock gate test enables off
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so it gets twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# boundary drivers and loads; the partition's timing views are written with
# the driver lines left out, since the top times the real drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival over the top's own registers
# of each clock, so a neighbour is taken to share that insertion
source /opt/signoff/sdc.tcl

# scan chains, each on one clock: the top's own chains come first, then those
# of each partition, and the last chain of each group holds the ring clock's flops.
# scan_en is low here, but the scan inputs of the flops keep their timing
# checks, so the chain ends take the budgets of the ring and scan edge
set banks 8
set partition_chains [llength [get_pins u_bank_0/scan_in*]]
set chains [llength [get_ports scan_in*]]
set top_chains [expr {$chains - $banks * $partition_chains}]
set ring_chains [list [expr {$top_chains - 1}]]
for {set bank 0} {$bank < $banks} {incr bank} {
  lappend ring_chains [expr {$top_chains + ($bank + 1) * $partition_chains - 1}]
}
set core_scan_inputs {}
set core_scan_outputs {}
set ring_scan_inputs {}
set ring_scan_outputs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set domain [expr {$chain in $ring_chains ? "ring" : "core"}]
  lappend ${domain}_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend ${domain}_scan_outputs [get_ports "scan_out\[$chain\]"]
}

# west ingress lanes
set core [at_mean_arrival clk]
set west_inputs [get_ports {in_valid* in_id*}]
set west_outputs [get_ports {in_ready*}]
set_input_delay {*}$core -max 270 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 270 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# east egress lanes
set east_inputs [get_ports {out_ready*}]
set east_outputs [get_ports {out_valid* out_id*}]
set_input_delay {*}$core -max 333 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 333 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# core scan chain ends on the south edge carry no data in this mode, and
# those of the north-row partitions cross a partition to reach the edge, so
# they take a small outside delay that keeps them timed; shift mode gives
# them their real budget
set_input_delay {*}$core -max 100 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 100 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# register ring and its scan chains on the south edge
set ring [at_mean_arrival ring_clk]
set ring_inputs [concat [get_ports {ring_in_*}] $ring_scan_inputs]
set ring_outputs [concat [get_ports {ring_out_*}] $ring_scan_outputs]
set_input_delay {*}$ring -max 2250 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2250 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# asynchronous resets: each pin enters its own synchronizer, whose first stage
# may go metastable; the bound keeps the wire to it within one period of its
# clock. The input delay only gives the pin an arrival for the bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 666.7 -from [get_ports rst_n]
# no hold relation exists to an asynchronous pin
set_false_path -hold -from [get_ports rst_n]
# the ring reset is synchronized at the top node in the same way
set_max_delay -ignore_clock_latency 5000 -from [get_ports ring_rst_n]
# no hold relation exists to an asynchronous pin
set_false_path -hold -from [get_ports ring_rst_n]

# core and ring crossings: command, status and snapshot words are held stable
# by their handshakes until the receiving side has synchronized the toggle that
# goes with them, so one core period bounds the skew between the bits
set_max_delay -ignore_clock_latency 666.7 -from [get_clocks clk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound applies to the words that go from the ring to the core
set_max_delay -ignore_clock_latency 666.7 -from [get_clocks ring_clk] -to [get_clocks clk]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
