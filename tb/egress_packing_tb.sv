`timescale 1ns/1ps

module egress_packing_tb;

  import fbb_pkg::*;

  localparam real PERIOD_NS = 0.6667;
  localparam real DRIVE_DELAY_NS = PERIOD_NS / 4.0;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 12;
  localparam int MAX_CYCLES = 20000;
  localparam int MAX_ERRORS = 10;
  localparam int IDS = 1 << OFFSET_BITS;
  localparam int WORD_KEYS = ROWS * SUB_BANKS;

  typedef struct packed {
    logic [7:0] row;
    logic [WORD_BITS-1:0] bits;
  } stream_word_t;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic [SUB_BANKS-1:0] word_valid = '0;
  logic [SUB_BANKS-1:0][7:0] word_row;
  logic [SUB_BANKS-1:0][WORD_BITS-1:0] word;
  logic [SUB_BANKS-1:0] word_pop;
  logic [SUB_BANKS-1:0] egr_valid;
  logic [SUB_BANKS*OFFSET_BITS-1:0] egr_offset;
  logic [SUB_BANKS-1:0] egr_credit = '0;
  logic idle;

  egress_stage dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .word_valid(word_valid),
    .word_row(word_row),
    .word(word),
    .word_pop(word_pop),
    .egr_valid(egr_valid),
    .egr_offset(egr_offset),
    .egr_credit(egr_credit),
    .idle(idle)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // run state

  int seed = 1;
  logic [31:0] rng_state = 32'h1;
  longint cycle = 0;
  int errors = 0;

  function automatic void fail(input string reason);
    errors++;
    $error("%s (cycle %0d)", reason, cycle);
    if (errors >= MAX_ERRORS)
      $fatal(1, "stopped after %0d errors", errors);
  endfunction

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  // word stream

  stream_word_t stream [SUB_BANKS][$];
  int stream_words = 0;
  int stream_bits = 0;

  function automatic logic [WORD_BITS-1:0] make_word();
    logic [WORD_BITS-1:0] bits;
    int kind;
    kind = random_below(100);
    if (kind < 25) begin
      case (random_below(4))
        0: bits = 64'd1;
        1: bits = 64'd1 << 63;
        default: bits = 64'd1 << random_below(WORD_BITS);
      endcase
    end else if (kind < 50) begin
      bits = '0;
      repeat (2 + random_below(5)) bits[random_below(WORD_BITS)] = 1'b1;
    end else if (kind < 70) begin
      bits = {random32(), random32()};
    end else if (kind < 85) begin
      bits = '1;
      repeat (1 + random_below(8)) bits[random_below(WORD_BITS)] = 1'b0;
    end else begin
      bits = '1;
    end

    // the scanner never queues an empty word
    if (bits == '0)
      bits[random_below(WORD_BITS)] = 1'b1;
    return bits;
  endfunction

  // Rows are unique within a sub-bank, as in one sweep, so every ID can be
  // traced back to exactly one word.
  task automatic build_stream();
    bit used [SUB_BANKS][ROWS];
    int taken [SUB_BANKS];
    int favoured;
    int total;
    for (int s = 0; s < SUB_BANKS; s++) begin
      taken[s] = 0;
      for (int r = 0; r < ROWS; r++)
        used[s][r] = 1'b0;
    end

    favoured = random_below(SUB_BANKS);
    total = 300 + random_below(151);
    for (int n = 0; n < total; n++) begin
      int sub_bank;
      int row;
      stream_word_t entry;
      sub_bank = (random_below(10) < 3) ? favoured : random_below(SUB_BANKS);
      while (taken[sub_bank] == ROWS)
        sub_bank = (sub_bank + 1) % SUB_BANKS;
      do
        row = random_below(ROWS);
      while (used[sub_bank][row]);
      used[sub_bank][row] = 1'b1;
      taken[sub_bank]++;
      entry.row = 8'(row);
      entry.bits = make_word();
      stream[sub_bank].push_back(entry);
      stream_words++;
      stream_bits += $countones(entry.bits);
    end
  endtask

  // queue side

  int next_word [SUB_BANKS];
  bit head_valid [SUB_BANKS];
  int gap [SUB_BANKS];
  logic [SUB_BANKS-1:0] feed_mask = '1;
  int feed_gap = 0;
  int feed_left = 0;

  function automatic void choose_feed();
    case (random_below(4))
      0: begin
        feed_mask = '1;
        feed_gap = 0;
      end
      1: begin
        feed_mask = '1;
        feed_gap = 6;
      end
      2: begin
        feed_mask = '0;
        feed_mask[random_below(SUB_BANKS)] = 1'b1;
        feed_gap = 0;
      end
      default: begin
        feed_mask = SUB_BANKS'(random32());
        feed_gap = 2;
      end
    endcase
    feed_left = 40 + random_below(200);
  endfunction

  // egress queue side

  longint credit_ready [$];
  int outstanding = 0;
  int credit_mode = 0;
  int credit_left = 0;
  bit draining = 1'b0;

  function automatic void choose_credit();
    int pick;
    pick = random_below(20);
    if (pick < 9) begin
      credit_mode = 0;
      credit_left = 30 + random_below(150);
    end else if (pick < 17) begin
      credit_mode = 1;
      credit_left = 30 + random_below(150);
    end else begin
      credit_mode = 2;
      credit_left = 10 + random_below(60);
    end
  endfunction

  function automatic int credit_delay();
    return (credit_mode == 0) ? 1 + random_below(4) : 1 + random_below(12);
  endfunction

  function automatic int credit_cap();
    if (draining || credit_mode == 0)
      return SUB_BANKS;
    if (credit_mode == 2)
      return 0;
    return random_below(SUB_BANKS + 1);
  endfunction

  // scoreboard

  bit pending [IDS];
  bit offered [IDS];
  int remaining [WORD_KEYS];
  int pending_ids = 0;
  int open_words = 0;
  int popped_words = 0;
  int popped_bits = 0;
  int offered_ids = 0;
  int returned_credits = 0;
  int wide_cycles = 0;
  int full_credit_cycles = 0;

  function automatic void take_offers(input logic [SUB_BANKS-1:0] valid,
                                      input logic [SUB_BANKS*OFFSET_BITS-1:0] offsets);
    int count;
    count = $countones(valid);

    // ports filled from port 0
    if ((valid & (valid + 1'b1)) != '0)
      fail($sformatf("egr_valid %b is not a run of ones from port 0", valid));

    // egress credits held
    if (count > 0 && outstanding + count > EGRESS_QUEUE_DEPTH)
      fail($sformatf("%0d IDs offered with %0d of %0d egress credits held",
                     count, EGRESS_QUEUE_DEPTH - outstanding, EGRESS_QUEUE_DEPTH));

    // every ID from a popped word, once
    for (int p = 0; p < SUB_BANKS; p++) begin
      logic [OFFSET_BITS-1:0] id;
      if (!valid[p])
        continue;
      id = offsets[OFFSET_BITS*p +: OFFSET_BITS];
      if ($isunknown(id)) begin
        fail($sformatf("port %0d offers an unknown offset %h", p, id));
        continue;
      end

      if (offered[id])
        fail($sformatf("port %0d offers row %0d sub-bank %0d bit %0d a second time",
                       p, id[15:8], id[7:6], id[5:0]));
      else if (!pending[id])
        fail($sformatf("port %0d offers row %0d sub-bank %0d bit %0d, which no popped word holds",
                       p, id[15:8], id[7:6], id[5:0]));
      else begin
        pending[id] = 1'b0;
        pending_ids--;
        remaining[id[15:6]]--;
        if (remaining[id[15:6]] == 0)
          open_words--;
      end
      offered[id] = 1'b1;

      offered_ids++;
      outstanding++;
      credit_ready.push_back(cycle + credit_delay());
    end

    if (count == SUB_BANKS)
      wide_cycles++;
    if (outstanding == EGRESS_QUEUE_DEPTH)
      full_credit_cycles++;
  endfunction

  function automatic void take_pop(input int sub_bank);
    stream_word_t entry;
    logic [OFFSET_BITS-1:0] id;
    entry = stream[sub_bank][next_word[sub_bank]];
    id = {entry.row, 2'(sub_bank), 6'd0};
    remaining[id[15:6]] = $countones(entry.bits);
    open_words++;
    for (int b = 0; b < WORD_BITS; b++) begin
      if (entry.bits[b]) begin
        id[5:0] = 6'(b);
        pending[id] = 1'b1;
        pending_ids++;
      end
    end

    popped_words++;
    popped_bits += $countones(entry.bits);
    next_word[sub_bank]++;
    head_valid[sub_bank] = 1'b0;
    gap[sub_bank] = random_below(feed_gap + 1);
  endfunction

  function automatic logic [SUB_BANKS-1:0] return_credits();
    logic [SUB_BANKS-1:0] bits;
    int cap;
    int count;
    bits = '0;
    cap = credit_cap();
    count = 0;
    while (count < cap && credit_ready.size() > 0 && credit_ready[0] <= cycle) begin
      void'(credit_ready.pop_front());
      count++;
    end

    // any set bit returns an entry, so the count is spread over random ports
    while ($countones(bits) < count)
      bits[random_below(SUB_BANKS)] = 1'b1;
    outstanding -= count;
    returned_credits += count;
    return bits;
  endfunction

  task automatic drive_words();
    for (int s = 0; s < SUB_BANKS; s++) begin
      if (!head_valid[s] && next_word[s] < stream[s].size()) begin
        if (gap[s] > 0)
          gap[s]--;
        else if (feed_mask[s])
          head_valid[s] = 1'b1;
      end

      word_valid[s] = head_valid[s];
      if (head_valid[s]) begin
        word_row[s] = stream[s][next_word[s]].row;
        word[s] = stream[s][next_word[s]].bits;
      end else begin
        word_row[s] = 'x;
        word[s] = 'x;
      end
    end
  endtask

  // main

  initial begin
    int settle;

    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ 32'(seed * 32'h85EB_CA6B);
    if (rng_state == 0)
      rng_state = 32'h1;

    for (int i = 0; i < IDS; i++) begin
      pending[i] = 1'b0;
      offered[i] = 1'b0;
    end
    for (int k = 0; k < WORD_KEYS; k++)
      remaining[k] = 0;
    for (int s = 0; s < SUB_BANKS; s++) begin
      next_word[s] = 0;
      head_valid[s] = 1'b0;
      gap[s] = 0;
    end
    build_stream();
    choose_feed();
    choose_credit();
    $display("egress packing seed %0d: %0d words, %0d IDs", seed, stream_words, stream_bits);

    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_DELAY_NS);
    reset = 1'b0;
    @(posedge clk);

    settle = 0;
    while (settle < SETTLE_CYCLES) begin
      logic [SUB_BANKS-1:0] pops;
      @(posedge clk);
      cycle++;

      if ($isunknown(egr_valid) || $isunknown(word_pop) || $isunknown(idle))
        fail($sformatf("unknown output: egr_valid %b word_pop %b idle %b", egr_valid, word_pop, idle));

      // idle only with nothing in flight
      if (idle === 1'b1 && (open_words > 0 || pending_ids > 0))
        fail($sformatf("idle with %0d popped words open and %0d IDs pending", open_words, pending_ids));

      take_offers(egr_valid, egr_offset);

      pops = word_pop;
      for (int s = 0; s < SUB_BANKS; s++) begin
        if (pops[s] !== 1'b1)
          continue;
        if (!head_valid[s])
          fail($sformatf("word_pop[%0d] with no word offered", s));
        else
          take_pop(s);
      end

      if (--feed_left <= 0)
        choose_feed();
      if (--credit_left <= 0)
        choose_credit();
      if (popped_words == stream_words && pending_ids == 0)
        draining = 1'b1;

      // Inputs change a quarter cycle after the edge. A drive at the edge
      // itself can race the emitters' gated staging clocks in some simulators.
      #(DRIVE_DELAY_NS);
      drive_words();
      egr_credit = return_credits();

      if (draining && outstanding == 0)
        settle++;

      if (cycle >= MAX_CYCLES)
        $fatal(1, "no end after %0d cycles: %0d of %0d words popped, %0d IDs pending, %0d credits out",
               cycle, popped_words, stream_words, pending_ids, outstanding);
    end

    // final state
    if (idle !== 1'b1)
      fail("idle is low at the end of the run");
    if (popped_bits != offered_ids)
      fail($sformatf("%0d bits popped but %0d IDs offered", popped_bits, offered_ids));
    for (int i = 0; i < IDS; i++) begin
      if (pending[i]) begin
        fail($sformatf("row %0d sub-bank %0d bit %0d was popped and never offered", i >> 8, (i >> 6) & 3, i & 63));
        break;
      end
    end

    if (errors > 0)
      $fatal(1, "egress packing FAIL: %0d errors", errors);
    $display("egress packing PASS: seed %0d, %0d words, %0d IDs, %0d credits returned, %0d cycles, %0d cycles with four IDs, %0d with every credit out",
             seed, popped_words, offered_ids, returned_credits, cycle, wide_cycles, full_credit_cycles);
    $finish;
  end

endmodule
