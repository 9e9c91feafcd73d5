# STATUS.dropped in the top's spare cells, one cell a line, placed in this order
#
#   label  kind  pin=net ...  [near=INSTANCE] [clock=CLOCK] [name=INSTANCE]
#
# A net is @INSTANCE/PIN (the net on that pin in the base layout), port:PORT
# (the port's signal, taken from its buffer tree where it comes nearest the
# cell) or a new net of the change. A pin written pin=>INSTANCE/PIN drives
# that pin, which leaves its old net. The kinds are those of the spare group.
# Every register of the base is a scan flop with only QN, so most inputs come
# inverted.

# clk: a drop on any lane, held until the core enters expand
lanes_kept_0   and4   A=@u_ingress.g_lane[0].u_lane.dropped$_DFF_P_/QN B=@u_ingress.g_lane[1].u_lane.dropped$_DFF_P_/QN C=@u_ingress.g_lane[2].u_lane.dropped$_DFF_P_/QN D=@u_ingress.g_lane[3].u_lane.dropped$_DFF_P_/QN Y=dropped_lanes_kept_0
lanes_kept_1   and4   A=@u_ingress.g_lane[4].u_lane.dropped$_DFF_P_/QN B=@u_ingress.g_lane[5].u_lane.dropped$_DFF_P_/QN C=@u_ingress.g_lane[6].u_lane.dropped$_DFF_P_/QN D=@u_ingress.g_lane[7].u_lane.dropped$_DFF_P_/QN Y=dropped_lanes_kept_1
lanes_kept_2   and4   A=@u_ingress.g_lane[8].u_lane.dropped$_DFF_P_/QN B=@u_ingress.g_lane[9].u_lane.dropped$_DFF_P_/QN C=@u_ingress.g_lane[10].u_lane.dropped$_DFF_P_/QN D=@u_ingress.g_lane[11].u_lane.dropped$_DFF_P_/QN Y=dropped_lanes_kept_2
lanes_kept_3   and4   A=@u_ingress.g_lane[12].u_lane.dropped$_DFF_P_/QN B=@u_ingress.g_lane[13].u_lane.dropped$_DFF_P_/QN C=@u_ingress.g_lane[14].u_lane.dropped$_DFF_P_/QN D=@u_ingress.g_lane[15].u_lane.dropped$_DFF_P_/QN Y=dropped_lanes_kept_3
all_kept       and4   A=dropped_lanes_kept_0 B=dropped_lanes_kept_1 C=dropped_lanes_kept_2 D=dropped_lanes_kept_3 Y=dropped_all_kept
idle_start     and4   A=@u_phase_control.phase[0]$_DFF_P_/QN B=@u_phase_control.phase[1]$_DFF_P_/QN C=@u_phase_control.phase[2]$_DFF_P_/QN D=@u_phase_control.hold_code[0]$_DFFE_PP_/QN Y=dropped_idle_start near=u_phase_control.phase[0]$_DFF_P_
start_code     nor2   A=@u_phase_control.hold_valid$_DFFE_PP_/QN B=@u_phase_control.hold_code[1]$_DFFE_PP_/QN Y=dropped_start_code
not_start      nand2  A=dropped_idle_start B=dropped_start_code Y=dropped_not_start
core_run       inverter A=@u_phase_control.reset_n$_DFF_P_/QN Y=dropped_core_run
held_or_new    nand2  A=dropped_state_n B=dropped_all_kept Y=dropped_held_or_new near=u_phase_control.status_word[5]$_DFFE_PP_
dropped_next   and3   A=dropped_core_run B=dropped_not_start C=dropped_held_or_new Y=dropped_next
dropped        register D=dropped_next QN=dropped_state_n clock=clk name=u_phase_control.dropped$_DFFE_PP_ near=u_phase_control.status_word[5]$_DFFE_PP_

# clk: status word bit 6, loaded while no status toggle is outstanding
status_ready   xnor2  A=@u_phase_control.status_toggle$_DFFE_PP_/QN B=@u_phase_control.u_status_sync.stage2$_DFF_P_/QN Y=dropped_status_ready
status_load    and2   A=dropped_core_run B=dropped_status_ready Y=dropped_status_load
status_keep    nand2  A=dropped_core_run B=dropped_status_ready Y=dropped_status_keep
word_next_n    select A1=dropped_status_load A2=dropped_state_n B1=dropped_status_keep B2=dropped_word_n Y=dropped_word_next_n
word_next      inverter A=dropped_word_next_n Y=dropped_word_next
status_word    register D=dropped_word_next QN=dropped_word_n clock=clk name=u_phase_control.status_word[6]$_DFFE_PP_ near=u_phase_control.status_word[5]$_DFFE_PP_

# ring_clk: the core's status copy, bit 6, cleared by a core reset
status_new     xor2   A=@u_ring_node.u_status_sync.stage2$_DFF_P_/QN B=@u_ring_node.status_seen$_DFF_P_/QN Y=dropped_status_new
status_same    xnor2  A=@u_ring_node.u_status_sync.stage2$_DFF_P_/QN B=@u_ring_node.status_seen$_DFF_P_/QN Y=dropped_status_same
copy_next_n    select A1=dropped_status_new A2=dropped_word_n B1=dropped_status_same B2=dropped_copy_n Y=dropped_copy_next_n
core_reset     inverter A=@u_ring_node.u_core_reset_sync.stage2$_DFF_P_/QN Y=dropped_core_reset
copy_next      nor2   A=dropped_core_reset B=dropped_copy_next_n Y=dropped_copy_next
core_status    register D=dropped_copy_next QN=dropped_copy_n clock=ring_clk name=u_ring_node.core_status[6]$_DFFE_PP_ near=u_ring_node.core_status[5]$_DFFE_PP_

# ring_clk: STATUS bit 10 on a read of the status register at this node
hop_low        nor2   A=port:ring_in_hop[0] B=port:ring_in_hop[1] Y=dropped_hop_low near=u_ring_node.ring_out_data[10]$_DFF_P_
hop_high       nor2   A=port:ring_in_hop[2] B=port:ring_in_hop[3] Y=dropped_hop_high near=u_ring_node.ring_out_data[10]$_DFF_P_
plain_read     nor2   A=port:ring_in_ack B=port:ring_in_write Y=dropped_plain_read near=u_ring_node.ring_out_data[10]$_DFF_P_
register_high  nor2   A=port:ring_in_reg[3] B=port:ring_in_reg[2] Y=dropped_register_high near=u_ring_node.ring_out_data[10]$_DFF_P_
register_low   inverter A=port:ring_in_reg[0] Y=dropped_register_low near=u_ring_node.ring_out_data[10]$_DFF_P_
read_here      and4   A=dropped_hop_low B=dropped_hop_high C=dropped_plain_read D=dropped_register_high Y=dropped_read_here
read_status    and4   A=port:ring_in_valid B=port:ring_in_reg[1] C=dropped_register_low D=@u_ring_node.node_reset$_DFF_P_/QN Y=dropped_read_status near=u_ring_node.ring_out_data[10]$_DFF_P_
# the copy's QN reaches the read path through an inverter beside the register,
# since the register alone drove both branches at 327 ps of slew
read_select    and2   A=dropped_read_here B=dropped_read_status Y=dropped_read_select
copy_read      inverter A=dropped_copy_n Y=dropped_copy near=u_ring_node.core_status[6]$_DFFE_PP_
read_bit       and2   A=dropped_copy B=dropped_read_select Y=dropped_read_bit
read_data      or2    A=dropped_read_bit B=@u_ring_node.ring_out_data[10]$_DFF_P_/D Y=>u_ring_node.ring_out_data[10]$_DFF_P_/D
