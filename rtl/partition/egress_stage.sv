module egress_stage
  import fbb_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic [SUB_BANKS-1:0]            word_valid,
  input  logic [SUB_BANKS-1:0][7:0]       word_row,
  input  logic [SUB_BANKS-1:0][63:0]      word,
  output logic [SUB_BANKS-1:0]            word_pop,

  output logic [SUB_BANKS-1:0]            egr_valid,
  output logic [SUB_BANKS*OFFSET_BITS-1:0] egr_offset,
  input  logic [SUB_BANKS-1:0]            egr_credit,

  output logic                            idle
);

  localparam int CREDIT_BITS = $clog2(EGRESS_QUEUE_DEPTH + 1);

  logic [SUB_BANKS-1:0] credit_return_q;
  logic [CREDIT_BITS-1:0] credit_q;
  logic [1:0] turn_q;
  logic [SUB_BANKS-1:0] egr_valid_q;
  logic [SUB_BANKS-1:0][OFFSET_BITS-1:0] egr_offset_q;

  logic [SUB_BANKS-1:0] staging_free;
  logic [SUB_BANKS-1:0] own;
  logic [SUB_BANKS-1:0] spare_queue;
  logic [SUB_BANKS-1:0] spare_emitter;
  logic [SUB_BANKS-1:0][SUB_BANKS-1:0] request;
  logic [SUB_BANKS-1:0][SUB_BANKS-1:0] source;
  logic [SUB_BANKS-1:0] load;

  logic [SUB_BANKS-1:0] busy;
  logic [SUB_BANKS-1:0] grant;
  logic [2:0] sent;
  logic [2:0] returned;

  logic [SUB_BANKS-1:0] out_valid;
  logic [SUB_BANKS-1:0][OFFSET_BITS-1:0] out_offset;
  logic [SUB_BANKS-1:0] emitter_idle;
  logic [SUB_BANKS-1:0] packed_valid;
  logic [SUB_BANKS-1:0][OFFSET_BITS-1:0] packed_offset;

  // an emitter takes from its own queue first
  assign own = staging_free & word_valid;
  assign spare_queue = word_valid & ~staging_free;
  assign spare_emitter = staging_free & ~word_valid;

  // otherwise it asks the other queues in an order that turns every cycle
  always_comb begin
    request = '0;
    for (int e = 0; e < SUB_BANKS; e++) begin
      logic found;
      found = 1'b0;
      for (int k = 0; k < SUB_BANKS - 1; k++) begin
        logic [1:0] q;
        q = 2'((e + 1 + (k + int'(turn_q)) % (SUB_BANKS - 1)) % SUB_BANKS);
        if (spare_emitter[e] && spare_queue[q] && !found) begin
          request[e][q] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  // a queue gives one word a cycle, to the lowest requesting emitter
  always_comb begin
    source = '0;
    for (int q = 0; q < SUB_BANKS; q++) begin
      logic given;
      given = 1'b0;
      for (int e = 0; e < SUB_BANKS; e++) begin
        if (request[e][q] && !given) begin
          source[e][q] = 1'b1;
          given = 1'b1;
        end
      end
    end
    for (int e = 0; e < SUB_BANKS; e++) begin
      source[e][e] = own[e];
    end
  end

  always_comb begin
    word_pop = '0;
    for (int e = 0; e < SUB_BANKS; e++) begin
      load[e] = |source[e];
      word_pop = word_pop | source[e];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      turn_q <= '0;
    end else begin
      turn_q <= (turn_q == 2'd2) ? 2'd0 : turn_q + 2'd1;
    end
  end

  // egress credits, shared by the emitters in index order
  always_comb begin
    logic [2:0] ahead;
    ahead = '0;
    for (int e = 0; e < SUB_BANKS; e++) begin
      grant[e] = busy[e] & (CREDIT_BITS'(ahead) < credit_q);
      ahead = ahead + 3'(busy[e]);
    end
  end

  always_comb begin
    sent = '0;
    returned = '0;
    for (int e = 0; e < SUB_BANKS; e++) begin
      sent = sent + 3'(grant[e]);
      returned = returned + 3'(credit_return_q[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return_q <= '0;
      credit_q <= CREDIT_BITS'(EGRESS_QUEUE_DEPTH);
    end else begin
      credit_return_q <= egr_credit;
      credit_q <= credit_q - CREDIT_BITS'(sent) + CREDIT_BITS'(returned);
    end
  end

  for (genvar e = 0; e < SUB_BANKS; e++) begin : g_emitter
    logic [7:0] load_row;
    logic [1:0] load_sub_bank;
    logic [63:0] load_word;

    always_comb begin
      load_row = '0;
      load_sub_bank = '0;
      load_word = '0;
      for (int q = 0; q < SUB_BANKS; q++) begin
        load_row = load_row | (word_row[q] & {8{source[e][q]}});
        load_sub_bank = load_sub_bank | (2'(q) & {2{source[e][q]}});
        load_word = load_word | (word[q] & {64{source[e][q]}});
      end
    end

    word_emitter u_emitter (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .load(load[e]),
      .load_row(load_row),
      .load_sub_bank(load_sub_bank),
      .load_word(load_word),
      .staging_free(staging_free[e]),
      .busy(busy[e]),
      .grant(grant[e]),
      .out_valid(out_valid[e]),
      .out_offset(out_offset[e]),
      .idle(emitter_idle[e])
    );
  end

  // The emitters' IDs are packed onto ports 0 to n-1, in emitter order,
  // between the emitter registers and the partition output register, so that
  // the spine station behind the output pins only turns them to its queue's
  // columns.
  always_comb begin
    logic [1:0] position;
    position = '0;
    packed_valid = '0;
    packed_offset = '0;
    for (int e = 0; e < SUB_BANKS; e++) begin
      if (out_valid[e]) begin
        packed_valid[position] = 1'b1;
        packed_offset[position] = out_offset[e];
        position = position + 2'd1;
      end
    end
  end

  // partition output register
  always_ff @(posedge clk) begin
    if (reset) begin
      egr_valid_q <= '0;
    end else begin
      egr_valid_q <= packed_valid;
    end
  end

  always_ff @(posedge clk) begin
    egr_offset_q <= packed_offset;
  end

  assign egr_valid = egr_valid_q;
  assign egr_offset = egr_offset_q;
  assign idle = (&emitter_idle) & (egr_valid_q == '0);

endmodule
