# floorplan
set utilization 0.62
set core_margin 1.08
set pin_strip_depth 15.0
set queue_depth 30.0
set sram_master fakeram_256x64
set sram_name_pattern {sub_?bank\D*(\d+)\D.*u_(next|visited)_ram}
set sub_banks 4
set sram_halo 1.08
set sram_stack_gap 2.16
set sram_pair_gap 0.54
set sram_pin_keepout 5.0

# pins, all on the north edge; shares of the edge from west to east
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_clock clk
set pin_strap_clearance 0.072
set pin_groups {
  {ring_clk ring_rst_n ring_in_*} 0.02 0.14
  {scan_en scan_in*}              0.14 0.20
  {rst_n ctl_* ing_*}             0.20 0.47
  {egr_* sts_*}                   0.53 0.80
  {scan_out*}                     0.80 0.86
  {ring_out_*}                    0.86 0.98
}

# routing
set signal_layers M2-M5
set clock_layers M4-M5
set top_routing_layer M5

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_halo $sram_halo

# power grid
set grid_pin_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# scan
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable scan_en
set scan_chain_limit 1000
set scan_spare 0.10
set scan_ring_clock ring_clk
set scan_not_last {*stage1*}
set scan_output_buffer BUFx2_ASAP7_75t_R

# spare groups, placed after scan stitching; reach in um, share in percent
set spare_groups 28
set spare_reach 25.0
set spare_share 1.5
set spare_clock_reach 10.0

# placement; the same cells are barred as in synthesis, and scan flops and
# clock gates come only from the scan swap and the RTL
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set place_density 0.60

# timing
set clock_wire_layer M5

# clock tree; LVT buffers and wire estimates on M5 keep the insertion low
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_tree_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 35
# Sign-off holds register clock pins to 60 ps of slew at TT, about 68 ps at
# SS, where the tree is built; the tree builder aims at four fifths of this.
set clock_sink_slew 75
# Register clock pins over this slew at SS once routed get their clock
# drivers' faster twins. Sign-off read 60.3 ps at TT where the flow read
# 65.6 ps at SS, so 64 ps is about 58.8 ps at TT against its limit of 60.
set clock_pin_slew 64
set sram_clock_pin clk
set sram_clock_buffer BUFx4_ASAP7_75t_L
# the clock input of the SRAMs' own clock gates
set sram_gate_clock_pin CLK
set sram_clock_lead 24
set sram_clock_reach 60.0
# A gated SRAM's gate and buffer take about 90 ps at SS, so the nodes tried
# reach 160 ps ahead of the pin's aim.
set sram_clock_window 160
set sram_clock_tolerance 12
# the word queue entries' gates enable on SRAM read data
set clock_gate_twins {*u_word_queue.g_entry*.u_gate.u_icg ICGx4_ASAP7_75t_L}

# repair after the tree; flat timing across the levels reads hold inside a
# partition up to 6 ps worse than the partition alone
# The partition has no ECO, and its routed setup at SS reads about 5 ps
# better than at global route, so a repair to 5 ps left its paths near
# +10 ps against the +15 ps that flat timing must keep. Hold buffers on the
# paths under this margin are also bypassed where hold allows.
set setup_margin 15
set hold_margin 10

# global route
set routing_adjustment 0.25

# fill, in each threshold voltage that the rows hold
set fill_cells {}
foreach flavor {R L} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
