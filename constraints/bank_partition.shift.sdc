# times in ps, capacitances in fF

# clocks, both from the tester at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode holds every scan multiplexer on its scan input and every clock gate open
set_case_analysis 1 [get_ports scan_en]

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

# port budgets count from the mean clock arrival over the partition's registers
# of each clock
source /opt/signoff/sdc.tcl

# scan chains, each on one clock; the last chain holds the ring clock's flops
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_scan_inputs [get_ports "scan_in\[$last_chain\]"]
set ring_scan_outputs [get_ports "scan_out\[$last_chain\]"]

# core ports and core chains, 60% of the period outside
set core [at_mean_arrival clk]
set core_inputs [concat [get_ports {rst_n ing_valid* ing_offset* egr_credit* ctl_*}] $core_scan_inputs]
set core_outputs [concat [get_ports {ing_credit* egr_valid* egr_offset* sts_*}] $core_scan_outputs]
set_input_delay {*}$core -max 6000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 6000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring ports and the ring chain, 60% of the period outside
set ring [at_mean_arrival ring_clk]
set ring_inputs [concat [get_ports {ring_rst_n ring_in_*}] $ring_scan_inputs]
set ring_outputs [concat [get_ports {ring_out_*}] $ring_scan_outputs]
set_input_delay {*}$ring -max 6000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 6000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# core to ring crossing: no chain crosses the clocks, and the functional
# crossing keeps the bound that it has in functional mode
set_max_delay -ignore_clock_latency 666.7 -from [get_clocks clk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
