module ingress
  import fbb_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    open,
  input  logic [ID_BITS-1:0]                      pass_base,

  input  logic [IN_LANES-1:0]                     in_valid,
  output logic [IN_LANES-1:0]                     in_ready,
  input  logic [IN_LANES*ID_BITS-1:0]             in_id,

  output logic [BANKS-1:0][1:0]                   slot_valid,
  output logic [BANKS-1:0][1:0][OFFSET_BITS-1:0]  slot_offset,
  input  logic [BANKS-1:0][1:0]                   credit_return,

  output logic [31:0]                             ids_accepted,
  output logic [31:0]                             ids_dropped,
  output logic                                    any_dropped,
  output logic                                    idle
);

  logic reset_n;

  logic [PASS_BITS-1:0]                   base_low;
  logic [ID_BITS-PASS_BITS-1:0]           base_high;
  logic [ID_BITS-PASS_BITS-1:0]           base_high_next;
  logic [BANKS-1:0][1:0]                  credit_landed;
  logic [IN_LANES-1:0][BANKS-1:0]         head_request;
  logic [IN_LANES-1:0][OFFSET_BITS-1:0]   stage_offset;
  logic [IN_LANES-1:0]                    lane_grant;
  logic [IN_LANES-1:0]                    accepted;
  logic [IN_LANES-1:0]                    dropped;
  logic [IN_LANES-1:0]                    lane_busy;
  logic [BANKS-1:0][IN_LANES-1:0]         bank_request;
  logic [BANKS-1:0][IN_LANES-1:0]         bank_grant;
  logic [BANKS-1:0][1:0][IN_LANES-1:0]    select;
  logic [BANKS-1:0]                       credit_full;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The pass base changes only when a clear starts, with no ID in flight, so
  // the band works from its own copy, two cycles behind at most.
  always_ff @(posedge clk) begin
    base_low <= pass_base[PASS_BITS-1:0];
    base_high <= pass_base[ID_BITS-1:PASS_BITS];
    base_high_next <= base_high + 1'b1;
  end

  // west lanes
  for (genvar lane = 0; lane < IN_LANES; lane++) begin : g_lane
    ingress_lane u_lane (
      .clk(clk),
      .rst_n(reset_n),
      .open(open),
      .base_low(base_low),
      .base_high(base_high),
      .base_high_next(base_high_next),
      .in_valid(in_valid[lane]),
      .in_ready(in_ready[lane]),
      .in_id(in_id[lane*ID_BITS +: ID_BITS]),
      .grant(lane_grant[lane]),
      .head_request(head_request[lane]),
      .stage_offset(stage_offset[lane]),
      .accepted(accepted[lane]),
      .dropped(dropped[lane]),
      .busy(lane_busy[lane])
    );
  end

  // per-bank arbiters
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < IN_LANES; lane++) begin
        bank_request[bank][lane] = head_request[lane][bank];
      end
    end
  end

  // Credits from the far columns land in the band before they reach the
  // counters. The loop then takes 8 cycles, which 16 credits still cover at
  // two IDs a cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_landed <= '0;
    end else begin
      credit_landed <= credit_return;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    bank_arbiter u_arbiter (
      .clk(clk),
      .rst_n(reset_n),
      .request(bank_request[bank]),
      .credit_return(credit_landed[bank]),
      .grant(bank_grant[bank]),
      .select(select[bank]),
      .credit_full(credit_full[bank])
    );
  end

  always_comb begin
    lane_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      lane_grant = lane_grant | bank_grant[bank];
    end
  end

  ingress_crossbar u_crossbar (
    .clk(clk),
    .rst_n(reset_n),
    .select(select),
    .stage_offset(stage_offset),
    .slot_valid(slot_valid),
    .slot_offset(slot_offset)
  );

  // counters
  event_counter #(
    .EVENTS(IN_LANES)
  ) u_accepted (
    .clk(clk),
    .rst_n(reset_n),
    .events(accepted),
    .count(ids_accepted)
  );

  event_counter #(
    .EVENTS(IN_LANES)
  ) u_dropped (
    .clk(clk),
    .rst_n(reset_n),
    .events(dropped),
    .count(ids_dropped)
  );

  assign any_dropped = |dropped;

  // IDs past the grant hold a credit until the partition frees its FIFO entry
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~|lane_busy & (&credit_full);
    end
  end

endmodule
