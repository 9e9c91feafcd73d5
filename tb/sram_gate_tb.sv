`timescale 1ns/1ps

module sram_gate_tb;

  localparam real PERIOD_NS = 0.6667;
  localparam int CYCLES = 4000;
  localparam int WORDS = 256;
  localparam int TEST_START = 2400;
  localparam int TEST_CYCLES = 300;
  localparam int IDLE_CYCLES = 4;
  localparam int MAX_ERRORS = 10;

  // a run that checks less than this proves nothing
  localparam int MIN_ENABLED = 1000;
  localparam int MIN_WRITES = 300;
  localparam int MIN_READS = 500;
  localparam int MIN_HOLDS = 500;
  localparam int MIN_TEST_CYCLES = TEST_CYCLES;
  localparam int MIN_SINGLE_BURSTS = 50;
  localparam int MIN_SINGLE_GAPS = 50;
  localparam int MIN_LONG_BURSTS = 10;

  logic clk = 1'b0;
  logic test_enable = 1'b0;
  logic chip_enable = 1'b0;
  logic write_enable = 1'b0;
  logic [7:0] address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;

  sram_256x64 dut (
    .clk(clk),
    .test_enable(test_enable),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // run state

  int seed = 1;
  string mutant = "";
  logic [31:0] rng_state = 32'h1;
  int errors = 0;

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  // Draws go through locals, one a statement: simulators order the draws
  // within an expression or an argument list differently, and a seed must
  // give the same stream in each.
  function automatic logic [63:0] random64();
    logic [63:0] value;
    value[63:32] = random32();
    value[31:0] = random32();
    return value;
  endfunction

  // stimulus, one entry a cycle

  logic stimulus_chip_enable [CYCLES + 1];
  logic stimulus_test_enable [CYCLES + 1];
  logic stimulus_write_enable [CYCLES + 1];
  logic [7:0] stimulus_address [CYCLES + 1];
  logic [63:0] stimulus_write_data [CYCLES + 1];
  int built = 0;
  int trains = 0;
  int bursts = 0;
  int single_bursts = 0;
  int long_bursts = 0;
  int single_gaps = 0;

  function automatic logic [63:0] make_data();
    case (random_below(10))
      0: return '0;
      1: return '1;
      2: return 64'd1 << random_below(64);
      3: return ~(64'd1 << random_below(64));
      default: return random64();
    endcase
  endfunction

  function automatic void put(input logic enable, input logic write, input logic [7:0] word_address,
                              input logic [63:0] data);
    if (built >= CYCLES - IDLE_CYCLES)
      return;
    stimulus_chip_enable[built] = enable;
    stimulus_test_enable[built] = 1'b0;
    stimulus_write_enable[built] = write;
    stimulus_address[built] = word_address;
    stimulus_write_data[built] = data;
    built++;
  endfunction

  // Gap cycles carry random write_enable, address and data, which the SRAM
  // must ignore.
  function automatic void put_gap(input int length);
    repeat (length) begin
      logic write;
      logic [7:0] word_address;
      write = random_below(2) == 0;
      word_address = 8'(random32());
      put(1'b0, write, word_address, random64());
    end
  endfunction

  function automatic int burst_length();
    int pick;
    pick = random_below(100);
    if (pick < 30)
      return 1;
    if (pick < 55)
      return 2 + random_below(3);
    if (pick < 85)
      return 5 + random_below(11);
    return 16 + random_below(49);
  endfunction

  function automatic int gap_length();
    int pick;
    pick = random_below(100);
    if (pick < 15)
      return 0;
    if (pick < 45)
      return 1;
    if (pick < 70)
      return 2 + random_below(2);
    return 4 + random_below(57);
  endfunction

  // Operations: 0 reads, 1 writes, 2 mixed, 3 each word read and then written.
  // Addresses: 0 random, 1 one word, 2 a hot set of eight, 3 sequential.
  function automatic void put_burst(input int length, input int operations, input int addressing,
                                    input logic [7:0] hot_base);
    logic [7:0] word_address;
    logic write;
    word_address = 8'(random32());
    for (int i = 0; i < length; i++) begin
      if (operations == 3 && i % 2 == 1) begin
        put(1'b1, 1'b1, word_address, make_data());
        continue;
      end

      case (addressing)
        0: word_address = 8'(random32());
        2: word_address = hot_base + 8'(random_below(8));
        3: word_address = word_address + ((i == 0) ? 8'd0 : 8'd1);
        default: ;
      endcase
      case (operations)
        1: write = 1'b1;
        2: write = random_below(2) == 0;
        default: write = 1'b0;
      endcase
      put(1'b1, write, word_address, make_data());
    end
  endfunction

  task automatic build_stimulus();
    int next_word;
    int operations;
    int gap;
    logic [7:0] hot_base;

    repeat (IDLE_CYCLES)
      put(1'b0, 1'b0, '0, '0);

    // fill every word, in bursts
    next_word = 0;
    while (next_word < WORDS) begin
      int length;
      length = 1 + random_below(40);
      if (length > WORDS - next_word)
        length = WORDS - next_word;
      for (int i = 0; i < length; i++) begin
        put(1'b1, 1'b1, 8'(next_word), make_data());
        next_word++;
      end
      put_gap(random_below(4));
    end

    // random bursts and gaps; back-to-back bursts differ in their operations
    operations = 0;
    gap = 1;
    hot_base = 8'(random32());
    while (built < CYCLES - IDLE_CYCLES) begin
      int next_operations;
      int length;
      int addressing;
      if (random_below(20) == 0) begin
        repeat (8 + random_below(25)) begin
          logic write;
          logic [7:0] word_address;
          write = random_below(2) == 0;
          word_address = hot_base + 8'(random_below(8));
          put(1'b1, write, word_address, make_data());
          put_gap(1);
        end
        trains++;
        gap = 1;
        continue;
      end

      next_operations = random_below(4);
      if (gap == 0 && next_operations == operations)
        next_operations = (next_operations + 1) % 4;
      operations = next_operations;
      if (random_below(8) == 0)
        hot_base = 8'(random32());
      length = burst_length();
      addressing = random_below(4);
      put_burst(length, operations, addressing, hot_base);
      gap = gap_length();
      put_gap(gap);
    end

    while (built <= CYCLES) begin
      stimulus_chip_enable[built] = 1'b0;
      stimulus_test_enable[built] = 1'b0;
      stimulus_write_enable[built] = 1'b0;
      stimulus_address[built] = '0;
      stimulus_write_data[built] = '0;
      built++;
    end

    // scan phase, and short test_enable pulses in gaps outside it
    for (int n = TEST_START; n < TEST_START + TEST_CYCLES; n++)
      stimulus_test_enable[n] = 1'b1;
    for (int n = IDLE_CYCLES; n < CYCLES - IDLE_CYCLES; n++) begin
      bit pulse;
      pulse = random_below(16) == 0;
      if (pulse && !stimulus_chip_enable[n] && (n < TEST_START || n >= TEST_START + TEST_CYCLES))
        stimulus_test_enable[n] = 1'b1;
    end

    // burst shapes as driven
    for (int n = 1; n < CYCLES; n++) begin
      if (stimulus_chip_enable[n] && !stimulus_chip_enable[n - 1]) begin
        int length;
        length = 0;
        while (n + length < CYCLES && stimulus_chip_enable[n + length])
          length++;
        bursts++;
        if (length == 1)
          single_bursts++;
        if (length >= 16)
          long_bursts++;
      end
      if (!stimulus_chip_enable[n] && stimulus_chip_enable[n - 1] && stimulus_chip_enable[n + 1])
        single_gaps++;
    end
  endtask

  // gate enable mutants

  // A force on the gate's enable port also forces chip_enable in the wrapper
  // and ce_in at the SRAM, since the simulator merges the nets across the
  // ports. The bench therefore forces the cell's latch instead, from a copy of
  // that latch on the cell's own CLK and SE pins with the mutant on ENA.
  logic mutant_enable = 1'b0;
  logic mutant_latch;

  always_latch
    if (!dut.u_clock_gate.u_icg.CLK)
      mutant_latch <= mutant_enable | dut.u_clock_gate.u_icg.SE;

  function automatic logic enable_for(input int n);
    logic previous;
    logic current;
    logic next;
    previous = (n > 0) ? stimulus_chip_enable[n - 1] : 1'b0;
    current = stimulus_chip_enable[n];
    next = (n < CYCLES) ? stimulus_chip_enable[n + 1] : 1'b0;
    case (mutant)
      "opens_late": return current & previous;
      "closes_early": return current & next;
      "opens_early": return current | next;
      "closes_late": return current | previous;
      default: return current;
    endcase
  endfunction

  // reference

  logic [63:0] memory [WORDS];
  bit known [WORDS];
  logic [63:0] expected_read = '0;
  bit expected_known = 1'b0;
  int ram_edges = 0;

  int cycle = 0;
  int checked = 0;
  bit running = 1'b0;
  bit sampled_open = 1'b0;
  bit sampled_enable = 1'b0;
  bit sampled_test = 1'b0;
  bit sampled_write = 1'b0;
  logic [7:0] sampled_address = '0;
  int enabled_cycles = 0;
  int writes = 0;
  int reads_checked = 0;
  int writes_checked = 0;
  int holds_checked = 0;
  int test_cycles = 0;

  function automatic void mismatch(input string reason);
    errors++;
    $error("cycle %0d: %s", cycle, reason);
    if (errors >= MAX_ERRORS)
      $fatal(1, "stopped after %0d errors", errors);
  endfunction

  always @(posedge dut.u_ram.clk)
    ram_edges++;

  // sample and drive
  always @(posedge clk) begin
    if (running && cycle < CYCLES) begin
      cycle++;
      sampled_open = chip_enable || test_enable;
      sampled_enable = chip_enable;
      sampled_test = test_enable;
      sampled_write = write_enable;
      sampled_address = address;
      if (test_enable)
        test_cycles++;
      if (chip_enable) begin
        enabled_cycles++;
        expected_read = memory[address];
        expected_known = known[address];
        if (write_enable) begin
          memory[address] = write_data;
          known[address] = 1'b1;
          writes++;
        end
      end

      chip_enable <= stimulus_chip_enable[cycle];
      test_enable <= stimulus_test_enable[cycle];
      write_enable <= stimulus_write_enable[cycle];
      address <= stimulus_address[cycle];
      write_data <= stimulus_write_data[cycle];
      mutant_enable <= enable_for(cycle);
    end
  end

  // check, half a cycle after the edge
  always @(negedge clk) begin
    if (running && cycle > checked) begin
      int expected_edges;
      checked = cycle;
      expected_edges = sampled_open ? 1 : 0;
      if (ram_edges != expected_edges)
        mismatch($sformatf("clock mismatch, u_ram.clk rose %0d times, %0d expected (chip_enable %b, test_enable %b)",
                           ram_edges, expected_edges, sampled_enable, sampled_test));

      if (expected_known) begin
        if (read_data !== expected_read)
          mismatch($sformatf("read_data mismatch, %h read, %h expected (%s)", read_data, expected_read,
                             !sampled_enable ? "chip_enable low" :
                             $sformatf("%s word %0d", sampled_write ? "write of" : "read of", sampled_address)));
        else if (!sampled_enable)
          holds_checked++;
        else if (sampled_write)
          writes_checked++;
        else
          reads_checked++;
      end
    end
    ram_edges = 0;
  end

  // main

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mutant=%s", mutant));
    if (mutant != "" && mutant != "same" && mutant != "opens_late" && mutant != "closes_early" &&
        mutant != "opens_early" && mutant != "closes_late")
      $fatal(1, "unknown mutant %s", mutant);
    rng_state = 32'h9E37_79B9 ^ 32'(seed * 32'h85EB_CA6B);
    if (rng_state == 0)
      rng_state = 32'h1;

    for (int w = 0; w < WORDS; w++) begin
      memory[w] = '0;
      known[w] = 1'b0;
    end
    build_stimulus();
    $display("sram gate seed %0d, gate enable %s: %0d bursts, %0d of one cycle, %0d of 16 or more, %0d gaps of one cycle, %0d trains of one-cycle bursts",
             seed, mutant == "" ? "chip_enable" : mutant, bursts, single_bursts, long_bursts, single_gaps, trains);

    if (mutant != "")
      force dut.u_clock_gate.u_icg.enable_latch = mutant_latch;

    // The cell's latch is unknown until the first low phase of clk, so checks
    // start from the second edge.
    @(posedge clk);
    running = 1'b1;
    wait (checked == CYCLES);

    $display("cycles %0d, enabled %0d, writes %0d, reads checked %0d, writes checked %0d, holds checked %0d, test_enable cycles %0d",
             cycle, enabled_cycles, writes, reads_checked, writes_checked, holds_checked, test_cycles);
    if (enabled_cycles < MIN_ENABLED || writes < MIN_WRITES || reads_checked < MIN_READS ||
        holds_checked < MIN_HOLDS || test_cycles < MIN_TEST_CYCLES)
      $error("too little checked: at least %0d enabled cycles, %0d writes, %0d reads, %0d holds and %0d test_enable cycles wanted",
             MIN_ENABLED, MIN_WRITES, MIN_READS, MIN_HOLDS, MIN_TEST_CYCLES);
    else if (single_bursts < MIN_SINGLE_BURSTS || single_gaps < MIN_SINGLE_GAPS || long_bursts < MIN_LONG_BURSTS)
      $error("too few burst shapes: at least %0d one-cycle bursts, %0d one-cycle gaps and %0d long bursts wanted",
             MIN_SINGLE_BURSTS, MIN_SINGLE_GAPS, MIN_LONG_BURSTS);
    else if (errors == 0)
      $display("SRAM GATE PASS");
    $finish;
  end

endmodule
