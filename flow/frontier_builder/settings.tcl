# floorplan; bands and spine are the least sizes, and the width that the
# columns leave goes half to each band
set die_width 660.0
set die_height 320.0
set core_margin 1.08
set west_band 40.0
set east_band 30.0
set spine_height 30.0
set partition_gap 12.0
set partition_halo 2.16
set partition_master bank_partition
set partition_name_pattern {^u_bank_(\d+)$}

# pins; lanes go from south to north on the west and east edges, and the
# scan ports of each partition sit on the south edge below its column
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_clock clk
set pin_clock_reset rst_n
set west_lanes {in_valid in_ready in_id}
set east_lanes {out_valid out_ready out_id}
set lane_id_bits 32
set south_ring_ports {ring_clk ring_rst_n ring_in_* ring_out_* scan_en}
set south_ring_share 0.06
set pin_strap_clearance 0.072

# routing; only M6 and M7 cross the partitions, and M8 and M9 carry power
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_halo $partition_halo

# power grid
set grid_pin_layer M9
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 10.8
set m6_strap_offset 1.98
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m8_strap_width 1.8
set m8_strap_pitch 10.8
set m9_strap_width 1.8
set m9_strap_pitch 10.8
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# sign-off's static IR puts each partition's current at the middles of its
# supply pin shapes, so the middle row and both edges of every partition get
# a band of M6 straps at the least pitch, on the phase of the M6 straps
set m6_band_pitch 0.36
set m6_band_middle_straps 8
set m6_band_edge_straps 4
set m6_band_edge_clearance 0.5

# scan
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable scan_en
set scan_chain_limit 1000
set scan_spare 0.10
set scan_ring_clock ring_clk
set scan_not_last {*stage1*}
set scan_output_buffer BUFx2_ASAP7_75t_R
set scan_port_edge south
set scan_band_split auto

# spare groups, placed after scan stitching; reach in um, share in percent
# The cover takes 66 groups, 13 of them in the west band and 10 in the east
# band, whose logic is 36.8% and 44.0% of the level's when the spares are
# placed and less once routed. Each band must meet half its share with one
# group fewer, so the west band needs 0.184 N + 1 groups and the east band
# 0.220 N + 1. The other regions hold over twice their need, so the groups
# over the cover all go to the bands, 23 + (N - 66) in all. N = 76 gives the
# 15 and 18 needed, where 75 leaves 32 for the same need.
set spare_groups 76
set spare_reach 40.0
set spare_share 1.5
set spare_clock_reach 20.0

# placement; the same cells are barred as in synthesis, and scan flops and
# clock gates come only from the scan swap and the RTL
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set place_density 0.60

# global placement regions of the top's registers, by instance name
set west_band_cells {u_ingress.* u_reset_control.*}
set east_band_cells {u_egress.*}
set spine_west_cells {u_phase_control.* u_ring_node.*}
set station_cells {^g_column\\?\[(\d+)\\?\]\.u_station\.}

# timing
set clock_wire_layer M5

# clock tree; the partitions' clock pins get a tree of their own from the
# clock pin, and one side or the other is delayed, so that the partitions'
# port registers and the top's registers that face them are clocked together
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_tree_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40
# the egress queue entries' gates enable on the spine's egress valid, which
# crosses the die
set clock_gate_twins {u_egress.g_bank*.u_queue.g_column*.g_row*.u_gate.u_icg ICGx4_ASAP7_75t_L}
set partition_clock_pins {clk ring_clk}
set partition_clock_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffers {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set partition_clock_lead 15
# Registers clocked ahead of the mean of the top's other registers, by group,
# in ps at SS (the specification's clock plan derives the leads): those behind
# the west inputs, whose hold counts from the mean, with the rest of the
# ingress, and those behind each east lane's out_ready, as a group of its own
# hung from a node of the top's tree near the lane.
set register_leads {west_inputs 20}
foreach lane {0 1 2 3 4 5 6 7} {
  lappend register_leads east_lane_$lane 16
}
set west_ingress_cells {^u_ingress\.}
set lead_group_reach 150
set lead_direct_reach 40
set lead_late_tolerance 8
# The tap and the delay buffers are LVT and the tap drives its wire hard, so
# that the west group's path keeps less cell delay against the tree's wire,
# which set its lead at FF 40 ps ahead of the mean with a BUFx4 tap and RVT
# delay buffers.
set lead_tap_buffer BUFx16f_ASAP7_75t_L
set lead_delay_buffers {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# repair after the tree; setup repair goes on to the ends within reach once
# the worst is held
set setup_margin 5
# The ECO aims well above the +15 ps setup target of release 1.1, since the
# port paths' slack moves with the reference register that each session
# picks, and sign-off read 10.7 ps where the ECO had cleared 20 ps.
set eco_setup_margin 30
# An ECO swap that takes hold at FF under this floor is taken back. The east
# inputs' cone feeds both the skid ready register, which misses setup before
# the ECO, and the skid data registers, which set hold, so with a floor of
# 3 ps the swaps took the top's hold at FF from 8.3 to 4.0 ps.
set eco_hold_floor 8
# Endpoints still under this setup slack once that floor has stopped the
# swaps are worked again at a lower floor, so that hold gives way only
# where setup would otherwise miss the +15 ps target, less 5 ps for
# sign-off's own choice of the reference register. At 3 ps the trunk of
# out_ready[3] kept an RVT hold buffer and sign-off read +14.9 ps of setup
# with +6.9 ps of hold at FF in the first build of release 2.0.
set eco_setup_floor 20
set eco_setup_hold_floor 2
# The ECO stops the flow where setup at SS stays under this after it.
set eco_least_setup -20
# hold misses left after the ECO's swaps for setup, on scan hops between the
# trees and on inputs timed from the hand-off constraints' reference, are
# mended at their clock drivers
set eco_hold_clock_swaps 1
# and raised to this hold where they stand under it, so that the scan hops
# between the trees and the west inputs, which the repair on the global
# routes leaves nearest the limit, keep a few ps in sign-off
set eco_hold_aim 3
# the east lanes' skid registers end the east inputs' paths, and an RVT
# register's setup time is about 8 ps longer than its LVT twin's
set eco_end_registers 1
# Sign-off read hold 8 ps under the flow on paths that cross between the led
# groups' trees and the top's, and scan hops from the top's tree into the
# west group read 1.7 ps at FF and -1.4 ps at SS after a repair to 10 ps.
# With 14 ps one such hop still read -0.1 ps at SS, which the ECO mends at
# the clock.
set hold_margin 14
# The inputs' hold counts from sign-off's own reference register at FF (see
# the port hold margin in the corner loading) and is repaired to 11.5 ps, as
# sign-off read it behind the old 10 ps margin and 5 ps for the reference.
# Each ps more costs the east inputs about 3 ps of setup at SS.
set port_hold_margin -2.5
set port_hold_inputs {west_inputs east_inputs core_scan_inputs}
# Delay cells give the hold delay of the ports and of the paths between led
# and other registers in one or two cells where buffers took five.
set hold_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
set delay_cell_fanout 1
set repair_config {-close_reachable 1}

# Hold on the global routes. The global routes price the top's tree above
# its routed wires, and its long trunk most: the spine stations read 34 ps
# later against the partitions' clock pins at FF there than once routed, the
# west group 23 ps earlier against the inputs' reference. The repair's
# default pads every end that meets the margin narrowly, and on the release
# 3.2 layout it put about 70 ps at FF (300 ps at SS) of delay cells on the
# partitions' outputs into the stations, which routed with 50 to 150 ps of
# hold to spare at FF and set setup before the ECO at -64.7 ps. Here hold is
# repaired only where it misses the margin. Routing then takes 28 ps at FF
# and 41 ps at SS (medians; up to 54 and 72 ps at the west lanes at the
# edges) of hold from the west inputs and the scan inputs into the ingress,
# and gives the east inputs 7 to 16 ps at FF, as the east lanes land earlier
# against the reference: their repair counts these allowances, in ps, on top
# of the port hold margin (run record "Layout of the partition outputs'
# hold").
set global_route_hold_unpadded 1
set port_hold_allowances {west_inputs 30 core_scan_inputs 30 east_inputs -7}
# The repair on the global routes buffered 6,447 of the top's nets into and
# over the partitions against crosstalk, which sign-off does not judge, with
# 6,810 buffers that stood in series on the egress's wide fanout nets (five
# in a row on a queue's read base into the merge). Those cures are off from
# the global routes on.
set global_route_crosstalk_cures 0

# the scan enable's tree spans the die, and its slew after routing is over
# the limit where case analysis hides it from repair
set repair_free_ports $scan_enable

# global route; the channels over the spine's east end are the fullest, and
# the top's own layers are little used elsewhere
set routing_adjustment 0.15

# fill, in each threshold voltage that the rows hold; SLVT cells come in by
# the setup ECO, and the filler placement wants fill of the same implant
# beside them
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
