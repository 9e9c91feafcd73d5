module frontier_builder
  import fbb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [IN_LANES-1:0]             in_valid,
  output logic [IN_LANES-1:0]             in_ready,
  input  logic [IN_LANES*ID_BITS-1:0]     in_id,

  output logic [OUT_LANES-1:0]            out_valid,
  input  logic [OUT_LANES-1:0]            out_ready,
  output logic [OUT_LANES*ID_BITS-1:0]    out_id,

  input  logic                            ring_clk,
  input  logic                            ring_rst_n,
  input  logic                            ring_in_valid,
  input  logic                            ring_in_write,
  input  logic                            ring_in_ack,
  input  logic [3:0]                      ring_in_hop,
  input  logic [3:0]                      ring_in_reg,
  input  logic [RING_DATA_BITS-1:0]       ring_in_data,
  output logic                            ring_out_valid,
  output logic                            ring_out_write,
  output logic                            ring_out_ack,
  output logic [3:0]                      ring_out_hop,
  output logic [3:0]                      ring_out_reg,
  output logic [RING_DATA_BITS-1:0]       ring_out_data,

  input  logic                            scan_en,
  input  logic [SCAN_CHAINS-1:0]          scan_in,
  output logic [SCAN_CHAINS-1:0]          scan_out
);

  localparam int COLUMNS = BANKS / 2;

  // resets
  logic station_rst_n;
  logic block_rst_n;
  logic core_in_reset;
  logic core_reset_echo;
  logic core_reset_shown;
  logic ring_rst_n_tap;

  // core control
  logic                  ingress_open;
  logic [ID_BITS-1:0]    pass_base;
  logic [ID_BITS-1:0]    east_pass_base;
  logic                  ctl_clear;
  logic                  ctl_drain;
  logic                  ctl_sweep;
  logic                  ctl_snapshot;
  logic                  ingress_idle;
  logic                  ingress_dropped;
  logic                  egress_idle;
  logic [1:0][31:0]      counts;
  logic                  count_capture;
  logic [COLUMNS-1:0]    column_drained;
  logic [COLUMNS-1:0]    column_walk_idle;
  logic [COLUMNS-1:0]    column_egress_idle;

  // ring to core crossings
  logic                  command_toggle;
  logic [1:0]            command_code;
  logic [ID_BITS-1:0]    command_base;
  logic                  command_acknowledge;
  logic                  snapshot_toggle;
  logic                  snapshot_acknowledge;
  logic [2:0][31:0]      snapshot_counts;
  logic                  status_toggle;
  logic [6:0]            status_word;
  logic                  status_acknowledge;

  // west band to the stations and back
  logic [BANKS-1:0][1:0]                   slot_valid;
  logic [BANKS-1:0][1:0][OFFSET_BITS-1:0]  slot_offset;
  logic [BANKS-1:0][1:0]                   slot_credit;

  // stations to the east band and back
  logic [BANKS-1:0][3:0]                   queue_count;
  logic [BANKS-1:0][3:0]                   queue_valid;
  logic [BANKS-1:0][3:0][OFFSET_BITS-1:0]  queue_offset;
  logic [BANKS-1:0][3:0]                   queue_credit;

  // stations to the partitions and back
  logic [BANKS-1:0]                        part_rst_n;
  logic [BANKS-1:0]                        part_ring_rst_n;
  logic [BANKS-1:0][1:0]                   part_ing_valid;
  logic [BANKS-1:0][1:0][OFFSET_BITS-1:0]  part_ing_offset;
  logic [BANKS-1:0][1:0]                   part_ing_credit;
  logic [BANKS-1:0][3:0]                   part_egr_valid;
  logic [BANKS-1:0][3:0][OFFSET_BITS-1:0]  part_egr_offset;
  logic [BANKS-1:0][3:0]                   part_egr_credit;
  logic [BANKS-1:0]                        part_ctl_clear;
  logic [BANKS-1:0]                        part_ctl_drain;
  logic [BANKS-1:0]                        part_ctl_sweep;
  logic [BANKS-1:0]                        part_ctl_snapshot;
  logic [BANKS-1:0]                        part_sts_drained;
  logic [BANKS-1:0]                        part_sts_walk_idle;

  // ring between nodes; position 0 is the top node, position 1 + p is u_bank_p
  logic [BANKS:0]                          flit_valid;
  logic [BANKS:0]                          flit_write;
  logic [BANKS:0]                          flit_ack;
  logic [BANKS:0][3:0]                     flit_hop;
  logic [BANKS:0][3:0]                     flit_reg;
  logic [BANKS:0][RING_DATA_BITS-1:0]      flit_data;

  // ring reset taps, south row eastward then north row westward
  logic [COLUMNS:0]                        south_chain;
  logic [COLUMNS:0]                        north_chain;

  reset_control u_reset_control (
    .clk(clk),
    .rst_n(rst_n),
    .core_reset_echo(core_reset_echo),
    .station_rst_n(station_rst_n),
    .block_rst_n(block_rst_n),
    .core_in_reset(core_in_reset),
    .core_reset_shown(core_reset_shown)
  );

  top_ring_node #(.RESET_CHAIN_STAGES(2 * COLUMNS)) u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_rst_n_tap(ring_rst_n_tap),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_ack(ring_in_ack),
    .ring_in_hop(ring_in_hop),
    .ring_in_reg(ring_in_reg),
    .ring_in_data(ring_in_data),
    .ring_out_valid(flit_valid[0]),
    .ring_out_write(flit_write[0]),
    .ring_out_ack(flit_ack[0]),
    .ring_out_hop(flit_hop[0]),
    .ring_out_reg(flit_reg[0]),
    .ring_out_data(flit_data[0]),
    .core_in_reset(core_in_reset),
    .core_reset_echo(core_reset_echo),
    .command_toggle(command_toggle),
    .command_code(command_code),
    .command_base(command_base),
    .command_acknowledge(command_acknowledge),
    .snapshot_toggle(snapshot_toggle),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_counts(snapshot_counts),
    .status_toggle(status_toggle),
    .status_word(status_word),
    .status_acknowledge(status_acknowledge)
  );

  phase_control u_phase_control (
    .clk(clk),
    .rst_n(block_rst_n),
    .core_in_reset(core_in_reset),
    .core_reset_shown(core_reset_shown),
    .command_toggle(command_toggle),
    .command_code(command_code),
    .command_base(command_base),
    .command_acknowledge(command_acknowledge),
    .snapshot_toggle(snapshot_toggle),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_counts(snapshot_counts[1:0]),
    .status_toggle(status_toggle),
    .status_word(status_word),
    .status_acknowledge(status_acknowledge),
    .counts(counts),
    .count_capture(count_capture),
    .ingress_idle(ingress_idle),
    .ingress_dropped(ingress_dropped),
    .egress_idle(egress_idle),
    .column_drained(column_drained),
    .column_walk_idle(column_walk_idle),
    .column_egress_idle(column_egress_idle),
    .ingress_open(ingress_open),
    .pass_base(pass_base),
    .east_pass_base(east_pass_base),
    .ctl_clear(ctl_clear),
    .ctl_drain(ctl_drain),
    .ctl_sweep(ctl_sweep),
    .ctl_snapshot(ctl_snapshot)
  );

  ingress u_ingress (
    .clk(clk),
    .rst_n(block_rst_n),
    .open(ingress_open),
    .pass_base(pass_base),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_id(in_id),
    .slot_valid(slot_valid),
    .slot_offset(slot_offset),
    .credit_return(slot_credit),
    .ids_accepted(counts[0]),
    .ids_dropped(counts[1]),
    .any_dropped(ingress_dropped),
    .idle(ingress_idle)
  );

  egress u_egress (
    .clk(clk),
    .rst_n(block_rst_n),
    .scan_en(scan_en),
    .pass_base(east_pass_base),
    .bank_count(queue_count),
    .bank_valid(queue_valid),
    .bank_offset(queue_offset),
    .bank_credit(queue_credit),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_id(out_id),
    .count_capture(count_capture),
    .emitted_copy(snapshot_counts[2]),
    .idle(egress_idle)
  );

  // spine stations; column c holds u_bank_c in the south row and u_bank_(7-c) in the north row
  assign south_chain[0] = ring_rst_n_tap;
  assign north_chain[COLUMNS] = south_chain[COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int SOUTH = column;
    localparam int NORTH = BANKS - 1 - column;

    logic column_rst_n;
    logic column_ctl_clear;
    logic column_ctl_drain;
    logic column_ctl_sweep;
    logic column_ctl_snapshot;

    spine_station u_station (
      .clk(clk),
      .ring_clk(ring_clk),
      .rst_n(station_rst_n),
      .partition_rst_n(column_rst_n),
      .south_ring_rst_n_in(south_chain[column]),
      .south_ring_rst_n(south_chain[column+1]),
      .north_ring_rst_n_in(north_chain[column+1]),
      .north_ring_rst_n(north_chain[column]),
      .ing_valid_in({slot_valid[NORTH], slot_valid[SOUTH]}),
      .ing_offset_in({slot_offset[NORTH], slot_offset[SOUTH]}),
      .ing_valid({part_ing_valid[NORTH], part_ing_valid[SOUTH]}),
      .ing_offset({part_ing_offset[NORTH], part_ing_offset[SOUTH]}),
      .ing_credit_in({part_ing_credit[NORTH], part_ing_credit[SOUTH]}),
      .ing_credit({slot_credit[NORTH], slot_credit[SOUTH]}),
      .egr_valid_in({part_egr_valid[NORTH], part_egr_valid[SOUTH]}),
      .egr_offset_in({part_egr_offset[NORTH], part_egr_offset[SOUTH]}),
      .egr_count({queue_count[NORTH], queue_count[SOUTH]}),
      .egr_valid({queue_valid[NORTH], queue_valid[SOUTH]}),
      .egr_offset({queue_offset[NORTH], queue_offset[SOUTH]}),
      .egr_credit_in({queue_credit[NORTH], queue_credit[SOUTH]}),
      .egr_credit({part_egr_credit[NORTH], part_egr_credit[SOUTH]}),
      .ctl_clear_in(ctl_clear),
      .ctl_drain_in(ctl_drain),
      .ctl_sweep_in(ctl_sweep),
      .ctl_snapshot_in(ctl_snapshot),
      .ctl_clear(column_ctl_clear),
      .ctl_drain(column_ctl_drain),
      .ctl_sweep(column_ctl_sweep),
      .ctl_snapshot(column_ctl_snapshot),
      .sts_drained_in({part_sts_drained[NORTH], part_sts_drained[SOUTH]}),
      .sts_walk_idle_in({part_sts_walk_idle[NORTH], part_sts_walk_idle[SOUTH]}),
      .drained(column_drained[column]),
      .walk_idle(column_walk_idle[column]),
      .egress_idle(column_egress_idle[column])
    );

    assign part_rst_n[SOUTH] = column_rst_n;
    assign part_rst_n[NORTH] = column_rst_n;
    assign part_ring_rst_n[SOUTH] = south_chain[column+1];
    assign part_ring_rst_n[NORTH] = north_chain[column];
    assign part_ctl_clear[SOUTH] = column_ctl_clear;
    assign part_ctl_clear[NORTH] = column_ctl_clear;
    assign part_ctl_drain[SOUTH] = column_ctl_drain;
    assign part_ctl_drain[NORTH] = column_ctl_drain;
    assign part_ctl_sweep[SOUTH] = column_ctl_sweep;
    assign part_ctl_sweep[NORTH] = column_ctl_sweep;
    assign part_ctl_snapshot[SOUTH] = column_ctl_snapshot;
    assign part_ctl_snapshot[NORTH] = column_ctl_snapshot;
  end

  // partitions
  bank_partition u_bank_0 (
    .clk(clk),
    .rst_n(part_rst_n[0]),
    .ring_clk(ring_clk),
    .ring_rst_n(part_ring_rst_n[0]),
    .ring_in_valid(flit_valid[0]),
    .ring_in_write(flit_write[0]),
    .ring_in_ack(flit_ack[0]),
    .ring_in_hop(flit_hop[0]),
    .ring_in_reg(flit_reg[0]),
    .ring_in_data(flit_data[0]),
    .ring_out_valid(flit_valid[1]),
    .ring_out_write(flit_write[1]),
    .ring_out_ack(flit_ack[1]),
    .ring_out_hop(flit_hop[1]),
    .ring_out_reg(flit_reg[1]),
    .ring_out_data(flit_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS+0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .ing_valid(part_ing_valid[0]),
    .ing_offset(part_ing_offset[0]),
    .ing_credit(part_ing_credit[0]),
    .egr_valid(part_egr_valid[0]),
    .egr_offset(part_egr_offset[0]),
    .egr_credit(part_egr_credit[0]),
    .ctl_clear(part_ctl_clear[0]),
    .ctl_drain(part_ctl_drain[0]),
    .ctl_sweep(part_ctl_sweep[0]),
    .ctl_snapshot(part_ctl_snapshot[0]),
    .sts_drained(part_sts_drained[0]),
    .sts_walk_idle(part_sts_walk_idle[0])
  );

  bank_partition u_bank_1 (
    .clk(clk),
    .rst_n(part_rst_n[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(part_ring_rst_n[1]),
    .ring_in_valid(flit_valid[1]),
    .ring_in_write(flit_write[1]),
    .ring_in_ack(flit_ack[1]),
    .ring_in_hop(flit_hop[1]),
    .ring_in_reg(flit_reg[1]),
    .ring_in_data(flit_data[1]),
    .ring_out_valid(flit_valid[2]),
    .ring_out_write(flit_write[2]),
    .ring_out_ack(flit_ack[2]),
    .ring_out_hop(flit_hop[2]),
    .ring_out_reg(flit_reg[2]),
    .ring_out_data(flit_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS+1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .ing_valid(part_ing_valid[1]),
    .ing_offset(part_ing_offset[1]),
    .ing_credit(part_ing_credit[1]),
    .egr_valid(part_egr_valid[1]),
    .egr_offset(part_egr_offset[1]),
    .egr_credit(part_egr_credit[1]),
    .ctl_clear(part_ctl_clear[1]),
    .ctl_drain(part_ctl_drain[1]),
    .ctl_sweep(part_ctl_sweep[1]),
    .ctl_snapshot(part_ctl_snapshot[1]),
    .sts_drained(part_sts_drained[1]),
    .sts_walk_idle(part_sts_walk_idle[1])
  );

  bank_partition u_bank_2 (
    .clk(clk),
    .rst_n(part_rst_n[2]),
    .ring_clk(ring_clk),
    .ring_rst_n(part_ring_rst_n[2]),
    .ring_in_valid(flit_valid[2]),
    .ring_in_write(flit_write[2]),
    .ring_in_ack(flit_ack[2]),
    .ring_in_hop(flit_hop[2]),
    .ring_in_reg(flit_reg[2]),
    .ring_in_data(flit_data[2]),
    .ring_out_valid(flit_valid[3]),
    .ring_out_write(flit_write[3]),
    .ring_out_ack(flit_ack[3]),
    .ring_out_hop(flit_hop[3]),
    .ring_out_reg(flit_reg[3]),
    .ring_out_data(flit_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS+2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .ing_valid(part_ing_valid[2]),
    .ing_offset(part_ing_offset[2]),
    .ing_credit(part_ing_credit[2]),
    .egr_valid(part_egr_valid[2]),
    .egr_offset(part_egr_offset[2]),
    .egr_credit(part_egr_credit[2]),
    .ctl_clear(part_ctl_clear[2]),
    .ctl_drain(part_ctl_drain[2]),
    .ctl_sweep(part_ctl_sweep[2]),
    .ctl_snapshot(part_ctl_snapshot[2]),
    .sts_drained(part_sts_drained[2]),
    .sts_walk_idle(part_sts_walk_idle[2])
  );

  bank_partition u_bank_3 (
    .clk(clk),
    .rst_n(part_rst_n[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(part_ring_rst_n[3]),
    .ring_in_valid(flit_valid[3]),
    .ring_in_write(flit_write[3]),
    .ring_in_ack(flit_ack[3]),
    .ring_in_hop(flit_hop[3]),
    .ring_in_reg(flit_reg[3]),
    .ring_in_data(flit_data[3]),
    .ring_out_valid(flit_valid[4]),
    .ring_out_write(flit_write[4]),
    .ring_out_ack(flit_ack[4]),
    .ring_out_hop(flit_hop[4]),
    .ring_out_reg(flit_reg[4]),
    .ring_out_data(flit_data[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS+3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .ing_valid(part_ing_valid[3]),
    .ing_offset(part_ing_offset[3]),
    .ing_credit(part_ing_credit[3]),
    .egr_valid(part_egr_valid[3]),
    .egr_offset(part_egr_offset[3]),
    .egr_credit(part_egr_credit[3]),
    .ctl_clear(part_ctl_clear[3]),
    .ctl_drain(part_ctl_drain[3]),
    .ctl_sweep(part_ctl_sweep[3]),
    .ctl_snapshot(part_ctl_snapshot[3]),
    .sts_drained(part_sts_drained[3]),
    .sts_walk_idle(part_sts_walk_idle[3])
  );

  bank_partition u_bank_4 (
    .clk(clk),
    .rst_n(part_rst_n[4]),
    .ring_clk(ring_clk),
    .ring_rst_n(part_ring_rst_n[4]),
    .ring_in_valid(flit_valid[4]),
    .ring_in_write(flit_write[4]),
    .ring_in_ack(flit_ack[4]),
    .ring_in_hop(flit_hop[4]),
    .ring_in_reg(flit_reg[4]),
    .ring_in_data(flit_data[4]),
    .ring_out_valid(flit_valid[5]),
    .ring_out_write(flit_write[5]),
    .ring_out_ack(flit_ack[5]),
    .ring_out_hop(flit_hop[5]),
    .ring_out_reg(flit_reg[5]),
    .ring_out_data(flit_data[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS+4*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+4*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .ing_valid(part_ing_valid[4]),
    .ing_offset(part_ing_offset[4]),
    .ing_credit(part_ing_credit[4]),
    .egr_valid(part_egr_valid[4]),
    .egr_offset(part_egr_offset[4]),
    .egr_credit(part_egr_credit[4]),
    .ctl_clear(part_ctl_clear[4]),
    .ctl_drain(part_ctl_drain[4]),
    .ctl_sweep(part_ctl_sweep[4]),
    .ctl_snapshot(part_ctl_snapshot[4]),
    .sts_drained(part_sts_drained[4]),
    .sts_walk_idle(part_sts_walk_idle[4])
  );

  bank_partition u_bank_5 (
    .clk(clk),
    .rst_n(part_rst_n[5]),
    .ring_clk(ring_clk),
    .ring_rst_n(part_ring_rst_n[5]),
    .ring_in_valid(flit_valid[5]),
    .ring_in_write(flit_write[5]),
    .ring_in_ack(flit_ack[5]),
    .ring_in_hop(flit_hop[5]),
    .ring_in_reg(flit_reg[5]),
    .ring_in_data(flit_data[5]),
    .ring_out_valid(flit_valid[6]),
    .ring_out_write(flit_write[6]),
    .ring_out_ack(flit_ack[6]),
    .ring_out_hop(flit_hop[6]),
    .ring_out_reg(flit_reg[6]),
    .ring_out_data(flit_data[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS+5*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+5*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .ing_valid(part_ing_valid[5]),
    .ing_offset(part_ing_offset[5]),
    .ing_credit(part_ing_credit[5]),
    .egr_valid(part_egr_valid[5]),
    .egr_offset(part_egr_offset[5]),
    .egr_credit(part_egr_credit[5]),
    .ctl_clear(part_ctl_clear[5]),
    .ctl_drain(part_ctl_drain[5]),
    .ctl_sweep(part_ctl_sweep[5]),
    .ctl_snapshot(part_ctl_snapshot[5]),
    .sts_drained(part_sts_drained[5]),
    .sts_walk_idle(part_sts_walk_idle[5])
  );

  bank_partition u_bank_6 (
    .clk(clk),
    .rst_n(part_rst_n[6]),
    .ring_clk(ring_clk),
    .ring_rst_n(part_ring_rst_n[6]),
    .ring_in_valid(flit_valid[6]),
    .ring_in_write(flit_write[6]),
    .ring_in_ack(flit_ack[6]),
    .ring_in_hop(flit_hop[6]),
    .ring_in_reg(flit_reg[6]),
    .ring_in_data(flit_data[6]),
    .ring_out_valid(flit_valid[7]),
    .ring_out_write(flit_write[7]),
    .ring_out_ack(flit_ack[7]),
    .ring_out_hop(flit_hop[7]),
    .ring_out_reg(flit_reg[7]),
    .ring_out_data(flit_data[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS+6*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+6*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .ing_valid(part_ing_valid[6]),
    .ing_offset(part_ing_offset[6]),
    .ing_credit(part_ing_credit[6]),
    .egr_valid(part_egr_valid[6]),
    .egr_offset(part_egr_offset[6]),
    .egr_credit(part_egr_credit[6]),
    .ctl_clear(part_ctl_clear[6]),
    .ctl_drain(part_ctl_drain[6]),
    .ctl_sweep(part_ctl_sweep[6]),
    .ctl_snapshot(part_ctl_snapshot[6]),
    .sts_drained(part_sts_drained[6]),
    .sts_walk_idle(part_sts_walk_idle[6])
  );

  bank_partition u_bank_7 (
    .clk(clk),
    .rst_n(part_rst_n[7]),
    .ring_clk(ring_clk),
    .ring_rst_n(part_ring_rst_n[7]),
    .ring_in_valid(flit_valid[7]),
    .ring_in_write(flit_write[7]),
    .ring_in_ack(flit_ack[7]),
    .ring_in_hop(flit_hop[7]),
    .ring_in_reg(flit_reg[7]),
    .ring_in_data(flit_data[7]),
    .ring_out_valid(flit_valid[8]),
    .ring_out_write(flit_write[8]),
    .ring_out_ack(flit_ack[8]),
    .ring_out_hop(flit_hop[8]),
    .ring_out_reg(flit_reg[8]),
    .ring_out_data(flit_data[8]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS+7*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS+7*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .ing_valid(part_ing_valid[7]),
    .ing_offset(part_ing_offset[7]),
    .ing_credit(part_ing_credit[7]),
    .egr_valid(part_egr_valid[7]),
    .egr_offset(part_egr_offset[7]),
    .egr_credit(part_egr_credit[7]),
    .ctl_clear(part_ctl_clear[7]),
    .ctl_drain(part_ctl_drain[7]),
    .ctl_sweep(part_ctl_sweep[7]),
    .ctl_snapshot(part_ctl_snapshot[7]),
    .sts_drained(part_sts_drained[7]),
    .sts_walk_idle(part_sts_walk_idle[7])
  );

  assign ring_out_valid = flit_valid[BANKS];
  assign ring_out_write = flit_write[BANKS];
  assign ring_out_ack = flit_ack[BANKS];
  assign ring_out_hop = flit_hop[BANKS];
  assign ring_out_reg = flit_reg[BANKS];
  assign ring_out_data = flit_data[BANKS];

  // the top's own chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
