module partition_counters
  import fbb_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic [SUB_BANKS-1:0]                id_taken,
  input  logic [SUB_BANKS-1:0]                id_hit,
  input  logic [SUB_BANKS-1:0]                evicted,
  input  logic [SUB_BANKS-1:0]                egr_valid,
  input  logic [SUB_BANKS*OFFSET_BITS-1:0]    egr_offset,

  input  logic                                snapshot,
  output logic [4*SUB_BANKS-1:0][31:0]        held,
  output logic                                snapshot_toggle
);

  logic [SUB_BANKS-1:0] taken_q;
  logic [SUB_BANKS-1:0] hit_q;
  logic [SUB_BANKS-1:0] evicted_q;
  logic snapshot_toggle_q;

  logic [SUB_BANKS-1:0][OFFSET_BITS-1:0] offset;

  assign offset = egr_offset;

  // events are registered before they are counted, and an event of the reset
  // cycle is dropped with the counts
  always_ff @(posedge clk) begin
    if (reset) begin
      taken_q <= '0;
      hit_q <= '0;
      evicted_q <= '0;
    end else begin
      taken_q <= id_taken;
      hit_q <= id_hit;
      evicted_q <= evicted;
    end
  end

  for (genvar s = 0; s < SUB_BANKS; s++) begin : g_sub_bank
    logic [2:0] emitted;
    logic [3:0][31:0] count_q;
    logic [3:0][31:0] held_q;
    logic held_clk;

    always_comb begin
      emitted = '0;
      for (int e = 0; e < SUB_BANKS; e++) begin
        emitted = emitted + 3'(egr_valid[e] & (offset[e][7:6] == 2'(s)));
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        count_q <= '0;
      end else begin
        count_q[0] <= count_q[0] + 32'(taken_q[s]);
        count_q[1] <= count_q[1] + 32'(hit_q[s]);
        count_q[2] <= count_q[2] + 32'(evicted_q[s]);
        count_q[3] <= count_q[3] + 32'(emitted);
      end
    end

    // holding registers for the ring side, stable between snapshots
    clock_gate u_held_gate (
      .clk(clk),
      .enable(snapshot),
      .test_enable(scan_en),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_q <= count_q;
    end

    assign held[4*s+:4] = held_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_toggle_q <= 1'b0;
    end else if (snapshot) begin
      snapshot_toggle_q <= !snapshot_toggle_q;
    end
  end

  assign snapshot_toggle = snapshot_toggle_q;

endmodule
