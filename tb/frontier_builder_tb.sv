`timescale 1ns/1ps

module frontier_builder_tb;

  localparam int LANES_IN = 16;
  localparam int LANES_OUT = 8;
  localparam int PARTITIONS = 8;
  localparam int SUB_BANKS = 4;
  localparam int CHAINS = 100;
  localparam int PASS = 1 << 19;
  localparam int WORDS = PASS / 64;
  localparam int CASE_WORDS = 1 << 17;
  localparam int MAX_LEVELS = 40;
  localparam int RING_NODES = 9;
  localparam real RING_PERIOD_NS = 5.0;

  // level flags of the case files
  localparam int WRITE_BASE = 1 << 0;
  localparam int CLEAR = 1 << 1;
  localparam int DECOY = 1 << 2;
  localparam int START = 1 << 3;
  localparam int SWEEP = 1 << 4;
  localparam int SCHEDULE = 1 << 5;
  localparam int STREAM = 1 << 8;
  localparam int CONTINUE = 1 << 9;

  // top node registers
  localparam int REG_PASS_BASE = 0;
  localparam int REG_COMMAND = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_SNAPSHOT = 3;
  localparam int REG_IDS_ACCEPTED = 4;
  localparam int REG_IDS_DROPPED = 5;
  localparam int REG_IDS_EMITTED = 6;

  localparam int CMD_NOP = 0;
  localparam int CMD_CLEAR = 1;
  localparam int CMD_START = 2;
  localparam int CMD_SWEEP = 3;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_CLEAR = 1;
  localparam int PHASE_EXPAND = 2;
  localparam int PHASE_DRAIN = 3;
  localparam int PHASE_SWEEP = 4;

  localparam logic [31:0] ST_PHASE = 32'h7;
  localparam logic [31:0] ST_HELD = 32'h1 << 3;
  localparam logic [31:0] ST_DISCARDED = 32'h1 << 4;
  localparam logic [31:0] ST_BUSY = 32'h1 << 5;
  localparam logic [31:0] ST_REFUSED = 32'h1 << 6;
  localparam logic [31:0] ST_CORE_RESET = 32'h1 << 7;
  localparam logic [31:0] ST_DONE = 32'h1 << 8;
  localparam logic [31:0] ST_SNAP_BUSY = 32'h1 << 9;

  // clk cycles from the snapshot write to rst_n falling, swept across the core's capture
  localparam int SNAPSHOT_RESET_FIRST = -6;
  localparam int SNAPSHOT_RESET_LAST = 3;
  // level of the reset case that runs before the first of those resets, one level for each
  localparam int SNAPSHOT_RESET_LEVEL = 4;
  // cycles of clk allowed from rst_n falling to quiet ports
  localparam int RESET_ENTRY_CYCLES = 8;
  // ring cycles allowed from ring_rst_n falling to a quiet ring exit
  localparam int RING_RESET_ENTRY_CYCLES = 12;

  // Lanes that all offer IDs of one partition without a gap are granted in
  // round-robin order, so their grant counts differ by at most one. A lane
  // also holds up to three taken IDs ahead of its grant (two in the skid
  // buffer and one at the head), so taken counts may differ by four.
  localparam int LANE_SPREAD = 4;
  // IDs that a west lane holds ahead of its grant, two in the skid buffer and two in the filter
  localparam int LANE_STORE = 4;
  // edges after every lane of a group is full before its takes follow the grants
  localparam int ORDER_SETTLE = 4;
  // takes of each partition that a rotation level of the bound case must put through the order check
  localparam int ROTATION_TAKES = 64;
  // With IDs waiting in all eight egress queues the merge serves two queues
  // each time it places IDs, in round-robin order, so each queue is served at
  // every fourth placement. The merge places IDs once in each cycle in which
  // the east lanes take them.
  localparam int MERGE_GAP = 4;
  // a partition within this many IDs of its last is no longer counted as waiting
  localparam int MERGE_TAIL = 64;
  // a streamed level writes its sweep once no lane holds more IDs than this
  localparam int STREAM_LEFT = 8;
  localparam int WALK_CYCLES = 512;
  localparam int DRAIN_BOUND = 220;
  // IDs that the path to one sub-bank holds: four in each west lane, the 16
  // credits, the sub-bank queue, the pending-word buffer and the eviction register
  localparam int SUB_BANK_PATH = LANES_IN * 4 + 16 + 4 + 15 + 1;

  typedef struct packed {
    logic write;
    logic ack;
    logic [3:0] hop;
    logic [3:0] register;
    logic [31:0] data;
  } flit_t;

  // ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [LANES_IN-1:0] in_valid = '0;
  logic [LANES_IN-1:0] in_ready;
  logic [32*LANES_IN-1:0] in_id = '0;
  logic [LANES_OUT-1:0] out_valid;
  logic [LANES_OUT-1:0] out_ready = '1;
  logic [32*LANES_OUT-1:0] out_id;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic ring_in_ack = 1'b0;
  logic [3:0] ring_in_hop = '0;
  logic [3:0] ring_in_reg = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_write;
  logic ring_out_ack;
  logic [3:0] ring_out_hop;
  logic [3:0] ring_out_reg;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  frontier_builder dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_id(in_id),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_id(out_id),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_ack(ring_in_ack),
    .ring_in_hop(ring_in_hop),
    .ring_in_reg(ring_in_reg),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_hop(ring_out_hop),
    .ring_out_reg(ring_out_reg),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state

  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.7407;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  bit started = 1'b0;
  bit finished = 1'b0;
  logic [31:0] rng_state = 32'h1;

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (at %0.1f ns, clk cycle %0d, ring cycle %0d)", reason, $realtime, core_cycle, ring_cycle);
      $finish;
    end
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

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the ring clock starts at an odd offset to keep the two clocks apart in phase
  initial begin
    #1.37;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // case file

  logic [31:0] case_words [0:CASE_WORDS-1];
  int level_count = 0;
  int lv_flags [MAX_LEVELS];
  logic [31:0] lv_base [MAX_LEVELS];
  logic [31:0] lv_decoy [MAX_LEVELS];
  logic [31:0] lv_core_base [MAX_LEVELS];
  int lv_cycles [MAX_LEVELS];
  int lv_lane_count [MAX_LEVELS][LANES_IN];
  int lv_lane_at [MAX_LEVELS][LANES_IN];
  int lv_expected_count [MAX_LEVELS];
  int lv_expected_at [MAX_LEVELS];
  int lv_counters_at [MAX_LEVELS];

  task automatic load_case(input string name);
    int at;
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = '0;
    $readmemh(path, case_words);
    if (case_words[0] !== 32'hFBB0CA5E)
      fail({"cannot read case file ", path});
    level_count = int'(case_words[1]);
    if (level_count < 1 || level_count > MAX_LEVELS)
      fail({"bad level count in ", path});
    at = 2;
    for (int level = 0; level < level_count; level++) begin
      lv_flags[level] = int'(case_words[at]);
      lv_base[level] = case_words[at + 1];
      lv_decoy[level] = case_words[at + 2];
      lv_core_base[level] = case_words[at + 3];
      lv_cycles[level] = int'(case_words[at + 4]);
      at += 5;
      for (int lane = 0; lane < LANES_IN; lane++)
        lv_lane_count[level][lane] = int'(case_words[at + lane]);
      at += LANES_IN;
      for (int lane = 0; lane < LANES_IN; lane++) begin
        lv_lane_at[level][lane] = at;
        if ((lv_flags[level] & SCHEDULE) == 0)
          at += lv_lane_count[level][lane];
      end
      lv_expected_count[level] = int'(case_words[at]);
      lv_expected_at[level] = at + 1;
      at += 1 + lv_expected_count[level];
      lv_counters_at[level] = at;
      at += 3 + 4 * PARTITIONS * SUB_BANKS;
      if (at >= CASE_WORDS)
        fail({"case file overruns the buffer: ", path});
    end
    $display("case %s: %0d levels, %0d words", name, level_count, at);
  endtask

  // scoreboard

  bit sb_expected [PASS];
  bit sb_seen [PASS];
  int sb_marked [$];
  int sb_level = 0;
  bit sb_active = 1'b0;
  bit sb_subset = 1'b0;
  bit sb_collect = 1'b0;
  int sb_expected_count = 0;
  int sb_seen_count = 0;
  int sb_part_expected [PARTITIONS];
  int sb_part_seen [PARTITIONS];
  logic [31:0] sb_base = '0;
  real sb_last_emit_ns = 0.0;
  real sb_done_ns = -1.0;
  bit sb_stalled = 1'b0;

  // east lane stalls; with ready_period above 1 every lane is ready in one cycle of each period
  int stall_percent = 0;
  bit hold_out_ready = 1'b0;
  int ready_period = 1;

  bit merge_check = 1'b0;
  longint merge_last [PARTITIONS];
  int merge_worst = 0;

  function automatic void sb_mark(input logic [31:0] offset);
    if (!sb_expected[offset[18:0]]) begin
      sb_expected[offset[18:0]] = 1'b1;
      sb_marked.push_back(int'(offset[18:0]));
      sb_expected_count++;
      sb_part_expected[offset[8:6]]++;
    end
  endfunction

  function automatic void sb_clear(input int level);
    foreach (sb_marked[n]) begin
      sb_expected[sb_marked[n]] = 1'b0;
      sb_seen[sb_marked[n]] = 1'b0;
    end
    sb_marked.delete();
    sb_level = level;
    sb_base = lv_core_base[level];
    sb_expected_count = 0;
    sb_seen_count = 0;
    sb_subset = 1'b0;
    sb_collect = 1'b0;
    sb_done_ns = -1.0;
    sb_last_emit_ns = 0.0;
    sb_stalled = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      sb_part_expected[p] = 0;
      sb_part_seen[p] = 0;
    end
  endfunction

  // every word of every partition holds an expected ID
  function automatic bit sb_dense();
    bit word_used [WORDS];
    int words_per_partition [PARTITIONS];
    for (int p = 0; p < PARTITIONS; p++)
      words_per_partition[p] = 0;
    foreach (sb_marked[n]) begin
      int word;
      word = sb_marked[n] / 64;
      if (!word_used[word]) begin
        word_used[word] = 1'b1;
        words_per_partition[word % PARTITIONS]++;
      end
    end
    for (int p = 0; p < PARTITIONS; p++)
      if (words_per_partition[p] != WORDS / PARTITIONS)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic sb_start();
    merge_check = stall_percent == 0 && !hold_out_ready && sb_dense();
    for (int p = 0; p < PARTITIONS; p++)
      merge_last[p] = core_cycle;
    sb_active = 1'b1;
  endtask

  task automatic sb_load(input int level);
    sb_clear(level);
    for (int index = 0; index < lv_expected_count[level]; index++) begin
      logic [31:0] offset;
      offset = expected_id(level, index) - sb_base;
      if (offset >= PASS)
        fail($sformatf("case file: expected ID %h is outside the pass", expected_id(level, index)));
      sb_mark(offset);
    end
    if (sb_expected_count != lv_expected_count[level])
      fail($sformatf("case file: level %0d lists an expected ID twice", level));
    sb_start();
  endtask

  // from here on every ID taken on the west lanes is expected in the next sweep
  task automatic sb_collect_begin(input int level);
    sb_clear(level);
    sb_collect = 1'b1;
  endtask

  function automatic void sb_take(input logic [31:0] vertex);
    logic [31:0] offset;
    offset = vertex - sb_base;
    if (sb_collect && offset < PASS)
      sb_mark(offset);
  endfunction

  function automatic void sb_record(input logic [31:0] vertex);
    logic [31:0] offset;
    if (!sb_active)
      fail($sformatf("ID %h left on the east lanes outside a sweep", vertex));
    offset = vertex - sb_base;
    if (offset >= PASS || !sb_expected[offset[18:0]])
      fail($sformatf("level %0d: ID %h was emitted but is not in the expected set", sb_level, vertex));
    if (sb_seen[offset[18:0]])
      fail($sformatf("level %0d: ID %h was emitted twice", sb_level, vertex));
    sb_seen[offset[18:0]] = 1'b1;
    sb_seen_count++;
    sb_part_seen[offset[8:6]]++;
    sb_last_emit_ns = $realtime;
    merge_last[offset[8:6]] = core_cycle;
  endfunction

  function automatic int merge_gap_limit();
    return MERGE_GAP * ready_period;
  endfunction

  // while every partition still has many IDs to send, none waits long
  function automatic void merge_check_gaps();
    for (int p = 0; p < PARTITIONS; p++)
      if (sb_part_seen[p] == 0 || sb_part_expected[p] - sb_part_seen[p] <= MERGE_TAIL)
        return;
    for (int p = 0; p < PARTITIONS; p++) begin
      int gap;
      gap = int'(core_cycle - merge_last[p]);
      if (gap > merge_worst)
        merge_worst = gap;
      if (gap > merge_gap_limit())
        fail($sformatf("level %0d: partition %0d sent no ID for %0d cycles while every partition had IDs waiting",
                       sb_level, p, gap));
    end
  endfunction

  task automatic sb_finish();
    sb_collect = 1'b0;
    if (!sb_subset && sb_done_ns >= 0.0 && sb_last_emit_ns > sb_done_ns)
      fail($sformatf("level %0d: an ID left on the east lanes at %0.1f ns, after STATUS.done was read at %0.1f ns",
                     sb_level, sb_last_emit_ns, sb_done_ns));
    if (!sb_subset && sb_seen_count != sb_expected_count) begin
      foreach (sb_marked[n])
        if (!sb_seen[sb_marked[n]])
          fail($sformatf("level %0d: %0d of %0d IDs emitted, %h missing", sb_level, sb_seen_count,
                         sb_expected_count, sb_base + 32'(sb_marked[n])));
    end
    if (merge_check)
      $display("level %0d: longest wait of a partition with IDs waiting %0d cycles", sb_level, merge_worst);
    $display("level %0d: %0d of %0d expected IDs emitted", sb_level, sb_seen_count, sb_expected_count);
    merge_check = 1'b0;
    sb_active = 1'b0;
  endtask

  // lane i at cycle k carries an ID of word 16k + i
  function automatic logic [31:0] case_lane_id(input int level, input int lane, input int index);
    int word;
    int bit_number;
    if ((lv_flags[level] & SCHEDULE) != 0) begin
      word = (LANES_IN * index + lane) % WORDS;
      bit_number = (index / (WORDS / LANES_IN)) % 64;
      return lv_base[level] + 32'(word * 64 + bit_number);
    end
    return case_words[lv_lane_at[level][lane] + index];
  endfunction

  function automatic logic [31:0] expected_id(input int level, input int index);
    return case_words[lv_expected_at[level] + index];
  endfunction

  // west lane drivers

  bit lanes_enabled = 1'b0;
  logic [31:0] lane_queue [LANES_IN][$];
  int lane_index [LANES_IN];
  int lane_total [LANES_IN];
  int gap_percent = 0;
  bit gap_scheduled = 1'b0;
  int lane_gap_left [LANES_IN];
  longint ids_taken = 0;
  real first_take_ns = 0.0;
  bit first_take_seen = 1'b0;
  longint first_take_edge = 0;
  longint measure_from = -1;
  longint measure_to = -1;
  bit measure_until_empty = 1'b0;
  longint measured_ids = 0;

  bit fair_check = 1'b0;
  int fair_bank = 0;
  int fair_base [LANES_IN];
  int fair_worst = 0;

  // Round-robin order. Lanes that offer IDs of one partition, and no other
  // lane with IDs of it, form a group. Once every lane of the group is full,
  // each grant frees one entry of its lane and the lane takes its next ID a
  // fixed number of cycles later, the same for every lane. The takes of the
  // group then follow the grants, so they must go round the group in lane
  // order, at most two in a cycle.
  int order_state [PARTITIONS];
  int order_level [PARTITIONS];
  bit order_member [PARTITIONS][LANES_IN];
  int order_from_index [LANES_IN];
  bit order_full [LANES_IN];
  longint order_from [PARTITIONS];
  int order_last [PARTITIONS];
  int order_count [PARTITIONS];

  function automatic int order_next(input int bank, input int lane);
    for (int step = 1; step <= LANES_IN; step++)
      if (order_member[bank][(lane + step) % LANES_IN])
        return (lane + step) % LANES_IN;
    return lane;
  endfunction

  function automatic int order_previous(input int bank, input int lane);
    for (int step = 1; step <= LANES_IN; step++)
      if (order_member[bank][(lane + LANES_IN - step) % LANES_IN])
        return (lane + LANES_IN - step) % LANES_IN;
    return lane;
  endfunction

  function automatic void order_report(input int bank);
    int lanes;
    lanes = 0;
    for (int lane = 0; lane < LANES_IN; lane++)
      lanes += order_member[bank][lane];
    if (order_count[bank] > 0)
      $display("level %0d: %0d takes of %0d lanes offering IDs of partition %0d in round-robin order",
               order_level[bank], order_count[bank], lanes, bank);
  endfunction

  // ingress closes, and the lanes are no longer full when it opens again
  function automatic void order_stop();
    for (int bank = 0; bank < PARTITIONS; bank++) begin
      if (order_state[bank] != 0)
        order_report(bank);
      order_state[bank] = 0;
    end
  endfunction

  // The IDs that a lane may still hold from before count with the ones it
  // has yet to offer, since they also ask for their partition.
  function automatic void order_arm(input int level);
    logic [PARTITIONS-1:0] banks [LANES_IN];
    bit all_kept [LANES_IN];
    order_stop();
    for (int bank = 0; bank < PARTITIONS; bank++)
      order_count[bank] = 0;
    if (gap_percent != 0 || gap_scheduled)
      return;
    for (int lane = 0; lane < LANES_IN; lane++) begin
      int first;
      banks[lane] = '0;
      all_kept[lane] = 1'b1;
      first = lane_index[lane] > LANE_STORE ? lane_index[lane] - LANE_STORE : 0;
      for (int index = first; index < lane_total[lane]; index++) begin
        logic [31:0] offset;
        offset = lane_queue[lane][index] - lv_core_base[level];
        if (offset >= PASS)
          all_kept[lane] = 1'b0;
        else
          banks[lane][offset[8:6]] = 1'b1;
      end
      order_from_index[lane] = lane_index[lane];
      order_full[lane] = 1'b0;
    end
    for (int bank = 0; bank < PARTITIONS; bank++) begin
      int members;
      bit clean;
      members = 0;
      clean = 1'b1;
      for (int lane = 0; lane < LANES_IN; lane++) begin
        order_member[bank][lane] = all_kept[lane] && banks[lane] == PARTITIONS'(1) << bank
                                   && lane_index[lane] < lane_total[lane];
        if (order_member[bank][lane])
          members++;
        else if (banks[lane][bank])
          clean = 1'b0;
      end
      if (clean && members >= 2) begin
        order_state[bank] = 1;
        order_level[bank] = level;
        order_last[bank] = -1;
      end
    end
  endfunction

  function automatic void order_step(input longint edge_number, input logic [LANES_IN-1:0] took,
                                     input logic [LANES_IN-1:0] stalled);
    for (int bank = 0; bank < PARTITIONS; bank++) begin
      logic [LANES_IN-1:0] group_took;
      bit done;
      if (order_state[bank] == 0)
        continue;
      if (!lanes_enabled) begin
        order_report(bank);
        order_state[bank] = 0;
        continue;
      end
      group_took = '0;
      done = 1'b0;
      for (int lane = 0; lane < LANES_IN; lane++)
        if (order_member[bank][lane]) begin
          group_took[lane] = took[lane];
          if (lane_index[lane] >= lane_total[lane])
            done = 1'b1;
        end

      // full lanes, counted only once the lane's stored IDs are all of this group
      if (order_state[bank] == 1) begin
        bit all_full;
        all_full = 1'b1;
        for (int lane = 0; lane < LANES_IN; lane++)
          if (order_member[bank][lane]) begin
            if (stalled[lane] && lane_index[lane] - order_from_index[lane] >= LANE_STORE)
              order_full[lane] = 1'b1;
            all_full &= order_full[lane];
          end
        if (all_full) begin
          order_state[bank] = 2;
          order_from[bank] = edge_number + ORDER_SETTLE;
        end
      end

      // takes in lane order, starting after the last lane taken
      if (order_state[bank] == 2 && edge_number >= order_from[bank] && group_took != '0) begin
        int lane;
        if ($countones(group_took) > 2)
          fail($sformatf("lanes offering IDs of partition %0d: %0d lanes took IDs in one cycle", bank,
                         $countones(group_took)));
        // the first takes may start anywhere in the group
        if (order_last[bank] < 0) begin
          for (int candidate = LANES_IN - 1; candidate >= 0; candidate--)
            if (group_took[candidate] && (order_last[bank] < 0 || !group_took[order_previous(bank, candidate)]))
              order_last[bank] = order_previous(bank, candidate);
        end
        lane = order_last[bank];
        for (int step = 1; step <= LANES_IN; step++) begin
          int candidate;
          candidate = (order_last[bank] + step) % LANES_IN;
          if (group_took[candidate]) begin
            if (candidate != order_next(bank, lane))
              fail($sformatf("lanes offering IDs of partition %0d: lane %0d took an ID after lane %0d, not lane %0d",
                             bank, candidate, lane, order_next(bank, lane)));
            lane = candidate;
            order_count[bank]++;
          end
        end
        order_last[bank] = lane;
      end

      if (done) begin
        order_report(bank);
        order_state[bank] = 0;
      end
    end
  endfunction

  function automatic bit lane_gap(input int lane, input longint edge_number);
    if (gap_scheduled && ((edge_number + lane) % (3 + lane % 4)) == 0)
      return 1'b1;
    if (gap_percent == 0)
      return 1'b0;
    if (lane_gap_left[lane] > 0) begin
      lane_gap_left[lane]--;
      return 1'b1;
    end
    if (random_below(400) < gap_percent) begin
      lane_gap_left[lane] = random_below(24);
      return 1'b1;
    end
    return random_below(100) < gap_percent;
  endfunction

  function automatic void lanes_check_spread();
    int low;
    int high;
    low = lane_index[0] - fair_base[0];
    high = low;
    for (int lane = 0; lane < LANES_IN; lane++) begin
      int taken;
      if (lane_index[lane] >= lane_total[lane])
        return;
      taken = lane_index[lane] - fair_base[lane];
      if (taken < low)
        low = taken;
      if (taken > high)
        high = taken;
    end
    if (high - low > fair_worst)
      fair_worst = high - low;
    if (high - low > LANE_SPREAD)
      fail($sformatf("lanes offering IDs of partition %0d: taken counts range from %0d to %0d", fair_bank, low,
                     high));
  endfunction

  always @(posedge clk) begin
    longint edge_number;
    int taken_now;
    logic [LANES_IN-1:0] took;
    logic [LANES_IN-1:0] stalled;
    edge_number = core_cycle + 1;
    taken_now = 0;
    took = in_valid & in_ready;
    stalled = in_valid & ~in_ready;
    for (int lane = 0; lane < LANES_IN; lane++) begin
      if (in_valid[lane] && in_ready[lane]) begin
        sb_take(in_id[32*lane +: 32]);
        lane_index[lane]++;
        taken_now++;
        if (!first_take_seen) begin
          first_take_seen = 1'b1;
          first_take_ns = $realtime;
          first_take_edge = edge_number;
        end
        if (measure_until_empty && lane_index[lane] == lane_total[lane] && measure_to < 0)
          measure_to = edge_number + 1;
      end else if (in_valid[lane]) begin
        // an offered ID waits for in_ready
        if (!lanes_enabled)
          in_valid[lane] <= 1'b0;
        continue;
      end
      if (lanes_enabled && lane_index[lane] < lane_total[lane] && !lane_gap(lane, edge_number)) begin
        in_valid[lane] <= 1'b1;
        in_id[32*lane +: 32] <= lane_queue[lane][lane_index[lane]];
      end else begin
        in_valid[lane] <= 1'b0;
      end
    end
    ids_taken += taken_now;
    if (measure_from >= 0 && edge_number >= measure_from && (measure_to < 0 || edge_number < measure_to))
      measured_ids += taken_now;
    if (fair_check)
      lanes_check_spread();
    order_step(edge_number, took, stalled);
  end

  // every lane has IDs left, all of one partition, and offers them without gaps
  function automatic bit lanes_one_partition(input int level);
    int bank;
    bank = -1;
    if (gap_percent != 0 || gap_scheduled)
      return 1'b0;
    for (int lane = 0; lane < LANES_IN; lane++) begin
      if (lane_index[lane] >= lane_total[lane])
        return 1'b0;
      for (int index = lane_index[lane]; index < lane_total[lane]; index++) begin
        logic [31:0] offset;
        offset = lane_queue[lane][index] - lv_core_base[level];
        if (offset >= PASS)
          return 1'b0;
        if (bank < 0)
          bank = int'(offset[8:6]);
        else if (int'(offset[8:6]) != bank)
          return 1'b0;
      end
    end
    fair_bank = bank;
    return 1'b1;
  endfunction

  task automatic lanes_load(input int level);
    lanes_enabled = 1'b0;
    first_take_seen = 1'b0;
    for (int lane = 0; lane < LANES_IN; lane++) begin
      lane_queue[lane].delete();
      for (int index = 0; index < lv_lane_count[level][lane]; index++)
        lane_queue[lane].push_back(case_lane_id(level, lane, index));
      lane_index[lane] = 0;
      lane_total[lane] = lv_lane_count[level][lane];
      lane_gap_left[lane] = 0;
      fair_base[lane] = 0;
    end
    fair_check = lanes_one_partition(level);
    order_arm(level);
    lanes_enabled = 1'b1;
  endtask

  // the lanes keep what they still hold and take the level's IDs after it
  task automatic lanes_append(input int level);
    first_take_seen = 1'b0;
    for (int lane = 0; lane < LANES_IN; lane++) begin
      for (int index = 0; index < lv_lane_count[level][lane]; index++)
        lane_queue[lane].push_back(case_lane_id(level, lane, index));
      lane_total[lane] += lv_lane_count[level][lane];
    end
    fair_check = lanes_one_partition(level);
    order_arm(level);
    lanes_enabled = 1'b1;
  endtask

  // the lanes are empty behind the west port, so counting starts afresh
  task automatic lanes_restart_count();
    for (int lane = 0; lane < LANES_IN; lane++)
      fair_base[lane] = lane_index[lane];
  endtask

  function automatic bit lanes_done();
    for (int lane = 0; lane < LANES_IN; lane++)
      if (lane_index[lane] < lane_total[lane])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int lanes_left();
    int left = 0;
    for (int lane = 0; lane < LANES_IN; lane++)
      left += lane_total[lane] - lane_index[lane];
    return left;
  endfunction

  function automatic int lanes_most_left();
    int most = 0;
    for (int lane = 0; lane < LANES_IN; lane++)
      if (lane_total[lane] - lane_index[lane] > most)
        most = lane_total[lane] - lane_index[lane];
    return most;
  endfunction

  task automatic wait_lanes_done(input int level);
    longint limit;
    limit = core_cycle + 200 + 64 * longint'(lanes_most_left());
    while (!lanes_done()) begin
      @(posedge clk);
      if (core_cycle > limit)
        fail($sformatf("level %0d: west lanes still hold IDs, %0d taken", level, ids_taken));
    end
    lanes_enabled = 1'b0;
  endtask

  // wait until the lanes are well into the level's own IDs, and leave them streaming
  task automatic wait_lanes_streaming(input int level);
    longint limit;
    limit = core_cycle + 200 + 64 * longint'(lanes_most_left());
    while (lanes_most_left() > STREAM_LEFT) begin
      @(posedge clk);
      if (core_cycle > limit)
        fail($sformatf("level %0d: west lanes still hold more than %0d IDs each", level, STREAM_LEFT));
    end
  endtask

  // east lane sinks

  int lane_stall_left [LANES_OUT];
  logic [LANES_OUT-1:0] out_waiting = '0;
  logic [31:0] out_waiting_id [LANES_OUT];
  int reset_recent = 0;

  function automatic bit lane_stall(input int lane);
    if (hold_out_ready)
      return 1'b1;
    if ((core_cycle + 1) % ready_period != 0)
      return 1'b1;
    if (stall_percent == 0)
      return 1'b0;
    if (lane_stall_left[lane] > 0) begin
      lane_stall_left[lane]--;
      return 1'b1;
    end
    if (random_below(400) < stall_percent) begin
      lane_stall_left[lane] = random_below(40);
      return 1'b1;
    end
    return random_below(100) < stall_percent;
  endfunction

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES_OUT; lane++) begin
      if (started && reset_recent == 0 && out_waiting[lane]) begin
        if (out_valid[lane] !== 1'b1)
          fail($sformatf("east lane %0d withdrew out_valid while out_ready was low", lane));
        if (out_id[32*lane +: 32] !== out_waiting_id[lane])
          fail($sformatf("east lane %0d changed out_id while out_ready was low", lane));
      end
      if (started && out_valid[lane] && out_ready[lane])
        sb_record(out_id[32*lane +: 32]);
      out_waiting[lane] = out_valid[lane] && !out_ready[lane];
      out_waiting_id[lane] = out_id[32*lane +: 32];
      if (sb_active && !out_ready[lane])
        sb_stalled = 1'b1;
      out_ready[lane] <= !lane_stall(lane);
    end
    if (merge_check && sb_active)
      merge_check_gaps();
  end

  // port rules

  bit reset_quiet = 1'b0;
  real ingress_opened_ns = 0.0;
  real ingress_closed_ns = 0.0;

  always @(posedge clk) begin
    if (!rst_n || reset_recent > 0)
      reset_recent = rst_n ? reset_recent - 1 : 16;
    if (started) begin
      if ($isunknown(in_ready) || $isunknown(out_valid))
        fail("in_ready or out_valid is unknown after reset");
      for (int lane = 0; lane < LANES_OUT; lane++)
        if (out_valid[lane] && $isunknown(out_id[32*lane +: 32]))
          fail($sformatf("east lane %0d offers an unknown ID", lane));
      if (reset_quiet && (in_ready != '0 || out_valid != '0))
        fail("in_ready or out_valid is high while the core is in reset");
      if (in_ready != '0 && ingress_closed_ns > ingress_opened_ns && $realtime >= ingress_closed_ns)
        fail($sformatf("in_ready %h is high in a closed phase", in_ready));
      if (out_valid != '0 && !sb_active)
        fail($sformatf("out_valid %h is high outside a sweep", out_valid));
    end
  end

  // ring master

  flit_t send_queue [$];
  int send_tags [$];
  flit_t flight_flits [$];
  int flight_tags [$];
  longint flight_entry [$];
  flit_t ring_result [int];
  bit ring_returned [int];
  bit ring_lost [int];
  real ring_entry_ns [int];
  longint ring_entry_edge [int];
  int next_tag = 0;
  longint ring_earliest_entry = 0;
  bit ring_loss_allowed = 1'b0;
  bit ring_exit_quiet = 1'b0;

  function automatic void ring_mark_lost();
    int tag;
    tag = flight_tags.pop_front();
    void'(flight_flits.pop_front());
    void'(flight_entry.pop_front());
    if (!ring_loss_allowed)
      fail($sformatf("a ring flit (tag %0d) never left the ring", tag));
    ring_lost[tag] = 1'b1;
    ring_returned[tag] = 1'b1;
  endfunction

  function automatic logic [3:0] exit_hop(input flit_t sent);
    if (sent.hop < RING_NODES)
      return 4'(7 + sent.hop);
    return sent.hop - 4'(RING_NODES);
  endfunction

  always @(posedge ring_clk) begin
    longint edge_number;
    edge_number = ring_cycle + 1;

    // exit
    if (started && $isunknown(ring_out_valid))
      fail("ring_out_valid is unknown");
    if (ring_exit_quiet && ring_out_valid === 1'b1)
      fail("ring_out_valid is high during a ring reset");
    if (started && ring_out_valid === 1'b1) begin
      flit_t sent;
      flit_t seen;
      int tag;
      while (flight_tags.size() > 0 && flight_entry[0] + RING_NODES < edge_number)
        ring_mark_lost();
      if (flight_tags.size() == 0 || flight_entry[0] + RING_NODES != edge_number)
        fail("a flit left the ring that the master did not send 9 ring cycles before");
      if ($isunknown({ring_out_write, ring_out_ack, ring_out_hop, ring_out_reg, ring_out_data}))
        fail("a flit left the ring with unknown fields");
      sent = flight_flits.pop_front();
      tag = flight_tags.pop_front();
      void'(flight_entry.pop_front());
      seen.write = ring_out_write;
      seen.ack = ring_out_ack;
      seen.hop = ring_out_hop;
      seen.register = ring_out_reg;
      seen.data = ring_out_data;
      if (seen.write != sent.write || seen.register != sent.register)
        fail($sformatf("flit %0d left the ring with write %0b reg %0d, sent write %0b reg %0d",
                       tag, seen.write, seen.register, sent.write, sent.register));
      if ((sent.write || !seen.ack || sent.ack) && seen.data != sent.data)
        fail($sformatf("flit %0d left the ring with data %h, sent %h", tag, seen.data, sent.data));
      if (sent.ack && !seen.ack)
        fail($sformatf("flit %0d lost its ack in the ring", tag));
      if (sent.hop >= RING_NODES && seen.ack && !sent.ack)
        fail($sformatf("flit %0d with hop %0d was performed", tag, sent.hop));
      if (seen.hop != exit_hop(sent))
        fail($sformatf("flit %0d sent with hop %0d left with hop %0d, expected %0d", tag, sent.hop,
                       seen.hop, exit_hop(sent)));
      ring_result[tag] = seen;
      ring_returned[tag] = 1'b1;
    end else begin
      while (flight_tags.size() > 0 && flight_entry[0] + RING_NODES <= edge_number)
        ring_mark_lost();
    end

    // entry
    if (ring_rst_n && send_queue.size() > 0 && edge_number + 1 >= ring_earliest_entry) begin
      flit_t flit;
      int tag;
      flit = send_queue.pop_front();
      tag = send_tags.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_write <= flit.write;
      ring_in_ack <= flit.ack;
      ring_in_hop <= flit.hop;
      ring_in_reg <= flit.register;
      ring_in_data <= flit.data;
      flight_flits.push_back(flit);
      flight_tags.push_back(tag);
      flight_entry.push_back(edge_number + 1);
      ring_entry_edge[tag] = edge_number + 1;
      ring_entry_ns[tag] = $realtime + RING_PERIOD_NS;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_write <= 1'b0;
      ring_in_ack <= 1'b0;
      ring_in_hop <= '0;
      ring_in_reg <= '0;
      ring_in_data <= '0;
    end
  end

  task automatic ring_issue(input bit write, input int hop, input int register, input logic [31:0] data,
                            input bit ack, output int tag);
    flit_t flit;
    flit.write = write;
    flit.ack = ack;
    flit.hop = 4'(hop);
    flit.register = 4'(register);
    flit.data = data;
    tag = next_tag++;
    ring_returned[tag] = 1'b0;
    ring_lost[tag] = 1'b0;
    send_queue.push_back(flit);
    send_tags.push_back(tag);
  endtask

  task automatic ring_wait(input int tag, output flit_t result, output bit lost);
    int waited = 0;
    while (!ring_returned[tag]) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 1000)
        fail($sformatf("ring flit %0d did not return", tag));
    end
    lost = ring_lost[tag];
    result = lost ? flit_t'(0) : ring_result[tag];
  endtask

  task automatic perform_access(input bit write, input int hop, input int register, input logic [31:0] data,
                             output bit ack, output logic [31:0] read_data);
    int tag;
    flit_t result;
    bit lost;
    ring_issue(write, hop, register, data, 1'b0, tag);
    ring_wait(tag, result, lost);
    if (lost)
      fail($sformatf("ring access to node %0d reg %0d was lost", hop, register));
    ack = result.ack;
    read_data = result.data;
  endtask

  task automatic perform_write(input int hop, input int register, input logic [31:0] data);
    bit ack;
    logic [31:0] unused;
    perform_access(1'b1, hop, register, data, ack, unused);
    if (!ack)
      fail($sformatf("write of node %0d reg %0d was not acknowledged", hop, register));
  endtask

  task automatic perform_read(input int hop, input int register, output logic [31:0] data);
    bit ack;
    perform_access(1'b0, hop, register, 32'hA5A5_5A5A, ack, data);
    if (!ack)
      fail($sformatf("read of node %0d reg %0d was not acknowledged", hop, register));
  endtask

  task automatic perform_read_status(output logic [31:0] status);
    perform_read(0, REG_STATUS, status);
  endtask

  function automatic string status_text(input logic [31:0] status);
    return $sformatf("phase %0d held %0b discarded %0b busy %0b refused %0b core_reset %0b done %0b snap_busy %0b",
                     status[2:0], status[3], status[4], status[5], status[6], status[7], status[8], status[9]);
  endfunction

  task automatic perform_expect_status(input logic [31:0] mask, input logic [31:0] value, input string where);
    logic [31:0] status;
    perform_read_status(status);
    if ((status & mask) != value)
      fail($sformatf("%s: STATUS reads %s", where, status_text(status)));
  endtask

  // command writes

  real command_accept_ns = 0.0;
  int commands_refused = 0;

  task automatic note_command(input int code, input real entry_ns);
    command_accept_ns = entry_ns;
    // ingress must be closed once a sweep has reached the core
    if (code == CMD_SWEEP) begin
      ingress_closed_ns = entry_ns + 3 * RING_PERIOD_NS + 8 * period_ns;
      order_stop();
    end
  endtask

  task automatic perform_command_once(input int code, output bit accepted);
    int tag;
    flit_t result;
    bit lost;
    if (code == CMD_START)
      ingress_opened_ns = $realtime;
    ring_issue(1'b1, 0, REG_COMMAND, 32'(code), 1'b0, tag);
    ring_wait(tag, result, lost);
    if (lost)
      fail("a command write was lost in the ring");
    accepted = result.ack;
    if (accepted)
      note_command(code, ring_entry_ns[tag]);
    else
      commands_refused++;
  endtask

  task automatic perform_command(input int code);
    bit accepted;
    for (int attempt = 0; attempt < 400; attempt++) begin
      perform_command_once(code, accepted);
      if (accepted)
        return;
    end
    fail($sformatf("command %0d was refused 400 times", code));
  endtask

  task automatic perform_expect_command(input int code, input bit accepted_expected, input string where);
    bit accepted;
    perform_command_once(code, accepted);
    if (accepted != accepted_expected)
      fail($sformatf("%s: command %0d ack %0b, expected %0b", where, code, accepted, accepted_expected));
  endtask

  // status polling, one read a ring cycle

  real poll_seen_ns = 0.0;
  bit trace_status = 1'b0;
  logic [31:0] poll_status_value = '0;
  // a second value that also ends a poll, unused while the mask is 0
  logic [31:0] poll_other_mask = '0;
  logic [31:0] poll_other_value = '0;
  // the first read that returned in the poll matched, so no read saw the state before it
  bit poll_matched_first = 1'b0;

  task automatic perform_poll(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what);
    int tags [$];
    int issued;
    int returned;
    bit matched;
    issued = 0;
    returned = 0;
    matched = 1'b0;
    while (!matched) begin
      if (issued < limit) begin
        int tag;
        ring_issue(1'b0, 0, REG_STATUS, 32'h0, 1'b0, tag);
        tags.push_back(tag);
        issued++;
      end
      @(posedge ring_clk);
      while (!matched && tags.size() > 0 && ring_returned[tags[0]]) begin
        int tag;
        tag = tags.pop_front();
        returned++;
        if (ring_lost[tag])
          fail("a STATUS read was lost");
        if (!ring_result[tag].ack)
          fail("a STATUS read was not acknowledged");
        poll_status_value = ring_result[tag].data;
        if (trace_status)
          $display("status at %0.1f ns: %s", ring_entry_ns[tag], status_text(poll_status_value));
        if ((poll_status_value & mask) == value
            || (poll_other_mask != 0 && (poll_status_value & poll_other_mask) == poll_other_value)) begin
          matched = 1'b1;
          poll_matched_first = returned == 1;
          poll_seen_ns = ring_entry_ns[tag];
          // the top node reads STATUS within one ring cycle of the flit's entry
          if (sb_active && (value & ST_DONE) != 0)
            sb_done_ns = poll_seen_ns + 2.0 * RING_PERIOD_NS;
        end
      end
      if (!matched && issued >= limit && tags.size() == 0)
        fail($sformatf("%s: STATUS still reads %s after %0d reads", what, status_text(poll_status_value), limit));
    end
    // the reads still in flight return on their own
  endtask

  function automatic int ring_cycles_for(input longint clk_cycles);
    return int'(real'(clk_cycles) * period_ns / RING_PERIOD_NS) + 1;
  endfunction

  // sweep bound of the interface for the expected set, in clk cycles
  function automatic int sweep_bound();
    int worst;
    worst = 0;
    for (int p = 0; p < PARTITIONS; p++)
      if ((sb_part_expected[p] + 3) / 4 > worst)
        worst = (sb_part_expected[p] + 3) / 4;
    return 700 + (sb_expected_count + 7) / 8 + worst;
  endfunction

  task automatic perform_wait_idle(input string what);
    repeat (2) @(posedge ring_clk);
    poll_status(ST_PHASE | ST_DONE | ST_HELD, ST_DONE, 400, what);
  endtask

  // STATUS lags the core by up to 6 ring cycles, and the poll adds one
  function automatic real status_slack_ns();
    return 7 * RING_PERIOD_NS;
  endfunction

  // a sweep command taken in idle or expand: drain within its bound, then a
  // sweep that lasts at least the walk, and no ID after done
  task automatic perform_timed_sweep(input int level, input string what);
    real accepted_ns;
    real drain_end_ns;
    real done_ns;
    real slack_ns;
    real start_ns;
    bit sweep_read_first;
    int limit;
    int bound;
    accepted_ns = command_accept_ns;
    repeat (2) @(posedge ring_clk);
    poll_other_mask = ST_PHASE | ST_DONE | ST_HELD;
    poll_other_value = ST_DONE;
    poll_status(ST_PHASE, PHASE_SWEEP, 3 * ring_cycles_for(DRAIN_BOUND) + 100, {what, " drain"});
    poll_other_mask = '0;
    if (poll_status_value[2:0] != PHASE_SWEEP)
      fail($sformatf("%s: done was read before any read showed the sweep, which lasts at least %0d cycles", what,
                     WALK_CYCLES));
    drain_end_ns = poll_seen_ns;
    sweep_read_first = poll_matched_first;
    // allowance: the command latency, the STATUS lag and the poll step
    slack_ns = 6 * period_ns + 3 * RING_PERIOD_NS + status_slack_ns();
    if (drain_end_ns - accepted_ns > DRAIN_BOUND * period_ns + slack_ns)
      fail($sformatf("%s: drain ran past its bound of %0d cycles, sweep seen %0.1f ns after acceptance", what,
                     DRAIN_BOUND, drain_end_ns - accepted_ns));
    limit = 400 + 6 * ring_cycles_for(longint'(sweep_bound() + 200));
    poll_status(ST_PHASE | ST_DONE | ST_HELD, ST_DONE, limit, what);
    done_ns = poll_seen_ns;
    bound = sweep_bound();
    $display("%s: %0d IDs, sweep seen %0.1f ns (%0d cycles) after acceptance, done seen %0.1f ns later, bound %0d cycles",
             what, sb_expected_count, drain_end_ns - accepted_ns, int'((drain_end_ns - accepted_ns) / period_ns),
             done_ns - drain_end_ns, bound);
    // the interface bounds the sweep only while every east lane is ready
    if (!sb_stalled && done_ns - drain_end_ns > bound * period_ns + status_slack_ns())
      fail($sformatf("%s: sweep ran past its bound of %0d cycles", what, bound));
    // The sweep began after the command was accepted, and no earlier than the
    // STATUS lag and the poll step before the first read that showed it, but
    // only where an earlier read of the poll still showed the phase before it.
    // A sweep taken in idle may begin before the poll's first read.
    start_ns = accepted_ns;
    if (!sweep_read_first && drain_end_ns - status_slack_ns() > start_ns)
      start_ns = drain_end_ns - status_slack_ns();
    if (done_ns - start_ns < WALK_CYCLES * period_ns)
      fail($sformatf("%s: done seen %0.1f ns after the sweep could have begun, shorter than the %0d-cycle walk", what,
                     done_ns - start_ns, WALK_CYCLES));
  endtask

  // counters

  // the three top counters, then 16 registers of each partition node
  localparam int COPY_COUNT = 3 + 16 * PARTITIONS;

  logic [31:0] copy_values [COPY_COUNT];
  logic [31:0] copies_read [COPY_COUNT];
  // level whose counters the last check read, or -1 when none has since the last core reset
  int checked_level = -1;

  function automatic string copy_name(input int index);
    if (index < 3)
      return $sformatf("top register %0d", REG_IDS_ACCEPTED + index);
    return $sformatf("u_bank_%0d register %0d", (index - 3) / 16, (index - 3) % 16);
  endfunction

  task automatic perform_read_copies(output logic [31:0] values [COPY_COUNT]);
    int tags [$];
    for (int register = REG_IDS_ACCEPTED; register <= REG_IDS_EMITTED; register++) begin
      int tag;
      ring_issue(1'b0, 0, register, 32'h0, 1'b0, tag);
      tags.push_back(tag);
    end
    for (int p = 0; p < PARTITIONS; p++)
      for (int register = 0; register < 16; register++) begin
        int tag;
        ring_issue(1'b0, 1 + p, register, 32'h0, 1'b0, tag);
        tags.push_back(tag);
      end
    foreach (tags[n]) begin
      flit_t result;
      bit lost;
      ring_wait(tags[n], result, lost);
      if (lost || !result.ack)
        fail($sformatf("read of %s was not acknowledged", copy_name(n)));
      values[n] = result.data;
    end
  endtask

  // The copies of sub-bank s of partition p after a drain against the counts
  // of the case at expected_at: the first rule that they break, or "".
  function automatic string sub_bank_problem(input logic [31:0] values [COPY_COUNT], input int p, input int s,
                                             input int expected_at);
    logic [31:0] taken;
    logic [31:0] hits;
    logic [31:0] evictions;
    logic [31:0] emitted;
    string name;
    taken = values[3 + 16 * p + 4 * s];
    hits = values[3 + 16 * p + 4 * s + 1];
    evictions = values[3 + 16 * p + 4 * s + 2];
    emitted = values[3 + 16 * p + 4 * s + 3];
    name = $sformatf("u_bank_%0d sub-bank %0d", p, s);
    if (taken != case_words[expected_at])
      return $sformatf("%s: %0d IDs taken, expected %0d", name, taken, case_words[expected_at]);
    if (emitted != case_words[expected_at + 1])
      return $sformatf("%s: %0d IDs emitted, expected %0d", name, emitted, case_words[expected_at + 1]);
    if (hits > taken)
      return $sformatf("%s: %0d hits exceed %0d taken", name, hits, taken);
    if (evictions != taken - hits)
      return $sformatf("%s: %0d evictions after the drain, %0d allocations", name, evictions, taken - hits);
    if (evictions < case_words[expected_at + 2])
      return $sformatf("%s: %0d evictions for %0d rows written", name, evictions, case_words[expected_at + 2]);
    if (evictions > case_words[expected_at + 3])
      return $sformatf("%s: %0d evictions, at most %0d allowed (%0d hits)", name, evictions,
                       case_words[expected_at + 3], hits);
    return "";
  endfunction

  task automatic perform_counters(input int level);
    logic [31:0] values [COPY_COUNT];
    logic [31:0] earlier [COPY_COUNT];
    int at;
    int earlier_at;
    bit ack;
    logic [31:0] unused;
    perform_access(1'b1, 0, REG_SNAPSHOT, 32'h1, ack, unused);
    if (!ack)
      fail("SNAPSHOT write was refused");
    perform_read_copies(values);
    earlier = copy_values;
    copy_values = values;
    at = lv_counters_at[level];
    earlier_at = checked_level >= 0 && checked_level <= level ? lv_counters_at[checked_level] : -1;
    if (values[0] != case_words[at])
      fail($sformatf("IDS_ACCEPTED reads %0d, expected %0d", values[0], case_words[at]));
    if (values[1] != case_words[at + 1])
      fail($sformatf("IDS_DROPPED reads %0d, expected %0d", values[1], case_words[at + 1]));
    if (values[2] != case_words[at + 2])
      fail($sformatf("IDS_EMITTED reads %0d, expected %0d", values[2], case_words[at + 2]));
    for (int p = 0; p < PARTITIONS; p++)
      for (int s = 0; s < SUB_BANKS; s++) begin
        logic [31:0] evictions;
        int expected_at;
        string name;
        string problem;
        evictions = values[3 + 16 * p + 4 * s + 2];
        expected_at = at + 3 + 4 * (SUB_BANKS * p + s);
        name = $sformatf("u_bank_%0d sub-bank %0d", p, s);
        problem = sub_bank_problem(values, p, s, expected_at);
        if (problem != "")
          fail(problem);

        // Hold the evictions since the last check to the levels in between as
        // well, because the summed bounds of a busy level hide an extra
        // eviction in a later settled one.
        if (earlier_at >= 0) begin
          logic [31:0] added;
          logic [31:0] low;
          logic [31:0] high;
          int previous_at;
          previous_at = earlier_at + 3 + 4 * (SUB_BANKS * p + s);
          added = evictions - earlier[3 + 16 * p + 4 * s + 2];
          low = case_words[expected_at + 2] - case_words[previous_at + 2];
          high = case_words[expected_at + 3] - case_words[previous_at + 3];
          if (added < low || added > high)
            fail($sformatf("%s: %0d evictions since level %0d, expected %0d to %0d", name, added, checked_level,
                           low, high));
        end
      end
    checked_level = level;
    $display("level %0d: counters match, %0d accepted, %0d dropped, %0d emitted", level, values[0], values[1], values[2]);
  endtask

  task automatic perform_counters_zero(input string where);
    logic [31:0] values [COPY_COUNT];
    perform_read_copies(values);
    foreach (values[n])
      if (values[n] !== 32'h0)
        fail($sformatf("%s: %s reads %h", where, copy_name(n), values[n]));
  endtask

  // the ring reads the copies of the last snapshot until the next one
  task automatic perform_copies_unchanged(input string where);
    logic [31:0] values [COPY_COUNT];
    perform_read_copies(values);
    foreach (values[n])
      if (values[n] !== copy_values[n])
        fail($sformatf("%s: %s reads %h, the last snapshot copied %h", where, copy_name(n), values[n],
                       copy_values[n]));
  endtask

  // levels

  task automatic measure_window(input int level, input int mode, output real rate);
    longint wait_limit;
    wait_limit = core_cycle + 2000;
    while (!first_take_seen) begin
      @(posedge clk);
      if (core_cycle > wait_limit)
        fail("no ID was taken on the west lanes");
    end
    measured_ids = 0;
    measure_to = -1;
    if (mode == 1) begin
      measure_until_empty = 1'b0;
      measure_from = first_take_edge + 64;
      measure_to = measure_from + 1000;
      while (core_cycle < measure_to)
        @(posedge clk);
      for (int lane = 0; lane < LANES_IN; lane++)
        if (lane_index[lane] >= lane_total[lane])
          fail("the throughput window ran past the end of the schedule");
    end else begin
      measure_from = first_take_edge + 16;
      measure_until_empty = 1'b1;
      wait_lanes_done(level);
      measure_until_empty = 1'b0;
      if (measure_to - measure_from < 100)
        fail("the random-word window is shorter than 100 cycles");
    end
    rate = real'(measured_ids) / real'(measure_to - measure_from);
    $display("level %0d: %0d IDs taken in %0d cycles from cycle %0d", level, measured_ids,
             measure_to - measure_from, measure_from);
    measure_from = -1;
  endtask

  task automatic perform_open(input int level);
    int flags;
    flags = lv_flags[level];
    if ((flags & WRITE_BASE) != 0)
      write_reg(0, REG_PASS_BASE, lv_base[level]);
    if ((flags & CLEAR) != 0) begin
      command(CMD_CLEAR);
      if ((flags & DECOY) != 0)
        write_reg(0, REG_PASS_BASE, lv_decoy[level]);
    end
    if ((flags & (STREAM | CONTINUE)) != 0)
      sb_collect_begin(level);
    if ((flags & CONTINUE) != 0)
      lanes_restart_count();
    if ((flags & START) != 0) begin
      command(CMD_START);
      if ((flags & CONTINUE) != 0)
        lanes_append(level);
      else
        lanes_load(level);
    end
  endtask

  task automatic check_first_take(input int level, input real start_ns);
    if (first_take_seen && first_take_ns < start_ns)
      fail($sformatf("level %0d: an ID was taken at %0.1f ns, before the start command at %0.1f ns",
                     level, first_take_ns, start_ns));
  endtask

  task automatic perform_sweep_level(input int level);
    if (sb_collect)
      sb_start();
    else
      sb_load(level);
    command(CMD_SWEEP);
    perform_timed_sweep(level, $sformatf("level %0d sweep", level));
    sb_finish();
  endtask

  task automatic perform_run_level(input int level, input bit counters);
    real start_ns;
    int flags;
    flags = lv_flags[level];
    perform_open(level);
    start_ns = command_accept_ns;
    if ((flags & START) != 0) begin
      if ((flags & STREAM) != 0)
        wait_lanes_streaming(level);
      else
        wait_lanes_done(level);
      if (first_take_seen && first_take_ns < start_ns)
        fail($sformatf("level %0d: an ID was taken before the start command", level));
      if (fair_check)
        $display("level %0d: lanes offering IDs of partition %0d, taken counts within %0d of each other", level,
                 fair_bank, fair_worst);
    end
    if ((flags & SWEEP) != 0)
      perform_sweep_level(level);
    // the counters of a streamed level depend on when ingress closed
    if (counters && (flags & STREAM) == 0)
      check_counters(level);
  endtask

  // ring and level services
  //
  // Each operation runs in one service process and callers only post a
  // request and wait. This keeps the simulator from inlining every task at
  // every call site, which made the bench too large to compile.

  localparam int OP_ACCESS = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_READ = 3;
  localparam int OP_EXPECT_STATUS = 4;
  localparam int OP_COMMAND_ONCE = 5;
  localparam int OP_COMMAND = 6;
  localparam int OP_EXPECT_COMMAND = 7;
  localparam int OP_POLL = 8;
  localparam int OP_COUNTERS = 9;
  localparam int OP_COUNTERS_ZERO = 10;
  localparam int OP_COPIES_UNCHANGED = 11;
  localparam int OP_READ_COPIES = 12;

  localparam int OP_OPEN = 1;
  localparam int OP_SWEEP_LEVEL = 2;
  localparam int OP_RUN_LEVEL = 3;
  localparam int OP_WAIT_SWEEP_END = 4;
  localparam int OP_WAIT_IDLE = 5;

  bit ring_pending = 1'b0;
  int ring_op = 0;
  int ring_a = 0;
  int ring_b = 0;
  int ring_c = 0;
  logic [31:0] ring_d = '0;
  logic [31:0] ring_e = '0;
  string ring_text = "";
  bit reply_ack = 1'b0;
  logic [31:0] reply_data = '0;

  bit level_pending = 1'b0;
  int level_op = 0;
  int level_a = 0;
  int level_b = 0;
  string level_text = "";

  task automatic ring_call(input int op, input int a, input int b, input int c, input logic [31:0] d,
                           input logic [31:0] e, input string text);
    ring_op = op;
    ring_a = a;
    ring_b = b;
    ring_c = c;
    ring_d = d;
    ring_e = e;
    ring_text = text;
    ring_pending = 1'b1;
    wait (!ring_pending);
  endtask

  task automatic level_call(input int op, input int a, input int b, input string text);
    level_op = op;
    level_a = a;
    level_b = b;
    level_text = text;
    level_pending = 1'b1;
    wait (!level_pending);
  endtask

  initial forever begin
    wait (ring_pending);
    case (ring_op)
      OP_ACCESS: perform_access(ring_a[0], ring_b, ring_c, ring_d, reply_ack, reply_data);
      OP_WRITE: perform_write(ring_b, ring_c, ring_d);
      OP_READ: perform_read(ring_b, ring_c, reply_data);
      OP_EXPECT_STATUS: perform_expect_status(ring_d, ring_e, ring_text);
      OP_COMMAND_ONCE: perform_command_once(ring_a, reply_ack);
      OP_COMMAND: perform_command(ring_a);
      OP_EXPECT_COMMAND: perform_expect_command(ring_a, ring_b[0], ring_text);
      OP_POLL: perform_poll(ring_d, ring_e, ring_a, ring_text);
      OP_COUNTERS: perform_counters(ring_a);
      OP_COUNTERS_ZERO: perform_counters_zero(ring_text);
      OP_COPIES_UNCHANGED: perform_copies_unchanged(ring_text);
      OP_READ_COPIES: perform_read_copies(copies_read);
      default: fail("unknown ring operation");
    endcase
    ring_pending = 1'b0;
  end

  initial forever begin
    wait (level_pending);
    case (level_op)
      OP_OPEN: perform_open(level_a);
      OP_SWEEP_LEVEL: perform_sweep_level(level_a);
      OP_RUN_LEVEL: perform_run_level(level_a, level_b[0]);
      OP_WAIT_SWEEP_END: perform_timed_sweep(level_a, level_text);
      OP_WAIT_IDLE: perform_wait_idle(level_text);
      default: fail("unknown level operation");
    endcase
    level_pending = 1'b0;
  end

  task automatic ring_access(input bit write, input int hop, input int register, input logic [31:0] data,
                             output bit ack, output logic [31:0] read_data);
    ring_call(OP_ACCESS, int'(write), hop, register, data, '0, "");
    ack = reply_ack;
    read_data = reply_data;
  endtask

  task automatic write_reg(input int hop, input int register, input logic [31:0] data);
    ring_call(OP_WRITE, 0, hop, register, data, '0, "");
  endtask

  task automatic read_reg(input int hop, input int register, output logic [31:0] data);
    ring_call(OP_READ, 0, hop, register, '0, '0, "");
    data = reply_data;
  endtask

  task automatic read_status(output logic [31:0] status);
    read_reg(0, REG_STATUS, status);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string where);
    ring_call(OP_EXPECT_STATUS, 0, 0, 0, mask, value, where);
  endtask

  task automatic command_once(input int code, output bit accepted);
    ring_call(OP_COMMAND_ONCE, code, 0, 0, '0, '0, "");
    accepted = reply_ack;
  endtask

  task automatic command(input int code);
    ring_call(OP_COMMAND, code, 0, 0, '0, '0, "");
  endtask

  task automatic expect_command(input int code, input bit accepted_expected, input string where);
    ring_call(OP_EXPECT_COMMAND, code, int'(accepted_expected), 0, '0, '0, where);
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what);
    ring_call(OP_POLL, limit, 0, 0, mask, value, what);
  endtask

  task automatic check_counters(input int level);
    ring_call(OP_COUNTERS, level, 0, 0, '0, '0, "");
  endtask

  task automatic expect_counters_zero(input string where);
    ring_call(OP_COUNTERS_ZERO, 0, 0, 0, '0, '0, where);
  endtask

  task automatic expect_copies_unchanged(input string where);
    ring_call(OP_COPIES_UNCHANGED, 0, 0, 0, '0, '0, where);
  endtask

  task automatic read_copies();
    ring_call(OP_READ_COPIES, 0, 0, 0, '0, '0, "");
  endtask

  task automatic open_level(input int level);
    level_call(OP_OPEN, level, 0, "");
  endtask

  task automatic sweep_level(input int level);
    level_call(OP_SWEEP_LEVEL, level, 0, "");
  endtask

  task automatic run_level(input int level, input bit counters);
    level_call(OP_RUN_LEVEL, level, int'(counters), "");
  endtask

  task automatic wait_sweep_end(input int level, input string what);
    level_call(OP_WAIT_SWEEP_END, level, 0, what);
  endtask

  task automatic wait_idle(input string what);
    level_call(OP_WAIT_IDLE, 0, 0, what);
  endtask

  // resets

  task automatic core_reset_begin();
    // assert between clk edges, since the assertion is asynchronous
    #(period_ns * 0.3);
    rst_n = 1'b0;
    lanes_enabled = 1'b0;
    checked_level = -1;
    fork
      begin
        repeat (RESET_ENTRY_CYCLES) @(posedge clk);
        if (!rst_n) begin
          reset_quiet = 1'b1;
          ingress_closed_ns = $realtime;
        end
      end
    join_none
  endtask

  task automatic core_reset_end();
    @(posedge clk);
    while (!reset_quiet)
      @(posedge clk);
    reset_quiet = 1'b0;
    rst_n <= 1'b1;
    @(posedge clk);
  endtask

  task automatic ring_reset_begin();
    ring_loss_allowed = 1'b1;
    ring_earliest_entry = 64'h7FFF_FFFF_FFFF_FFFF;
    // an odd picosecond keeps the assertion off every edge of both clocks
    #(RING_PERIOD_NS * 0.4 + 0.003);
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (RING_RESET_ENTRY_CYCLES) @(posedge ring_clk);
        if (!ring_rst_n)
          ring_exit_quiet = 1'b1;
      end
    join_none
  endtask

  // release at a ring edge and allow the first flit on the fourth edge after
  // the one that samples ring_rst_n high
  task automatic ring_reset_end();
    @(posedge ring_clk);
    while (!ring_exit_quiet)
      @(posedge ring_clk);
    ring_exit_quiet = 1'b0;
    ring_rst_n <= 1'b1;
    ring_earliest_entry = ring_cycle + 1 + 1 + 4;
    send_queue.delete();
    send_tags.delete();
  endtask

  task automatic ring_settle();
    while (flight_tags.size() > 0)
      @(posedge ring_clk);
    ring_loss_allowed = 1'b0;
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    // the ring reset walks node by node, so hold it until it has reached the last node
    repeat (RING_RESET_ENTRY_CYCLES + 4) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_earliest_entry = ring_cycle + 1 + 1 + 4;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    started = 1'b1;
    ingress_closed_ns = $realtime;
    expect_status(ST_PHASE | ST_DONE | ST_CORE_RESET | ST_HELD | ST_BUSY, ST_DONE, "after reset");
  endtask

  // runs

  task automatic test_workload();
    real rate;
    real start_ns;
    load_case("workload");
    initial_reset();

    open_level(0);
    start_ns = command_accept_ns;
    measure_window(0, 1, rate);
    $display("FIGURE ingress_ids_per_cycle %0.2f", rate);
    wait_lanes_done(0);
    check_first_take(0, start_ns);

    // the second half of the sweep leaves every east lane ready only in every other cycle
    fork
      begin
        wait (sb_active && sb_seen_count >= lv_expected_count[0] / 2);
        $display("level 0: longest wait of a partition with IDs waiting %0d cycles, east lanes always ready",
                 merge_worst);
        merge_worst = 0;
        ready_period = 2;
      end
    join_none
    sweep_level(0);
    ready_period = 1;

    open_level(1);
    measure_window(1, 2, rate);
    $display("FIGURE ingress_random_ids_per_cycle %0.2f", rate);
    sweep_level(1);
    check_counters(1);
  endtask

  task automatic test_levels(input string name, input bit counters_each);
    load_case(name);
    initial_reset();
    for (int level = 0; level < level_count; level++)
      run_level(level, counters_each || level == level_count - 1);
  endtask

  task automatic test_backpressure();
    gap_percent = 35;
    stall_percent = 45;
    test_levels("backpressure", 1'b0);
  endtask

  task automatic test_coalesce();
    test_levels("coalesce", 1'b0);
  endtask

  task automatic test_r1();
    test_levels("r1", 1'b1);
  endtask

  task automatic test_window();
    test_levels("window", 1'b1);
  endtask

  task automatic test_random();
    gap_percent = 10 + random_below(30);
    stall_percent = 10 + random_below(40);
    gap_scheduled = random_below(2) == 1;
    test_levels($sformatf("random_%0d", seed), 1'b1);
  endtask

  task automatic test_counters();
    logic [31:0] value;
    bit ack;
    load_case("counters");
    initial_reset();

    // copies read 0 before the first snapshot
    expect_counters_zero("before any snapshot");
    run_level(0, 1'b1);

    // reserved registers read 0, and writes to them change nothing
    for (int register = 7; register < 16; register++) begin
      write_reg(0, register, 32'hFFFF_FFFF);
      read_reg(0, register, value);
      if (value != 0)
        fail($sformatf("reserved register %0d reads %h", register, value));
    end

    // partition registers ignore writes
    for (int p = 0; p < PARTITIONS; p++) begin
      ring_access(1'b1, 1 + p, 4 * (p % 4), 32'h1234_5678, ack, value);
      if (!ack)
        fail($sformatf("write to u_bank_%0d was not acknowledged", p));
    end
    check_counters(0);

    // more traffic leaves the copies alone until the next snapshot
    run_level(1, 1'b0);
    expect_copies_unchanged("after level 1 without a snapshot");
    check_counters(1);

    // a flit that already carries ack is not performed again
    ring_access(1'b1, 0, REG_PASS_BASE, 32'h0BAD_0BAD, ack, value);
    begin
      int tag;
      flit_t result;
      bit lost;
      ring_issue(1'b1, 0, REG_PASS_BASE, 32'h7777_7777, 1'b1, tag);
      ring_wait(tag, result, lost);
      read_reg(0, REG_PASS_BASE, value);
      if (value != 32'h0BAD_0BAD)
        fail("a flit with ack already set was performed");
    end

    // repeats of a few resident rows coalesce, so the drain evicts each row once
    run_level(2, 1'b1);

    // every entry of every buffer in turn takes hits, back to back and then among resident rows
    run_level(3, 1'b1);
    run_level(4, 1'b1);
  endtask

  // a drain from a full path to one sub-bank, with every lane still offering
  // distinct words of it when ingress closes
  task automatic drain_full_path(input int level);
    longint taken_before;
    longint limit;
    taken_before = ids_taken;
    open_level(level);

    // the path fills within about its own size in IDs, and then the lanes
    // take one ID every two cycles, as fast as the sub-bank writes back
    limit = core_cycle + 200 + 4 * SUB_BANK_PATH;
    while (ids_taken - taken_before < 2 * SUB_BANK_PATH) begin
      @(posedge clk);
      if (core_cycle > limit)
        fail($sformatf("level %0d: only %0d IDs taken", level, ids_taken - taken_before));
    end
    sweep_level(level);

    // in_valid stayed high on every lane until ingress closed
    for (int lane = 0; lane < LANES_IN; lane++)
      if (lane_index[lane] >= lane_total[lane])
        fail($sformatf("level %0d: west lane %0d ran out of IDs before ingress closed", level, lane));
    $display("level %0d: %0d IDs taken, %0d left on the west lanes", level, ids_taken - taken_before,
             lanes_left());
    lanes_enabled = 1'b0;
    @(posedge clk);
  endtask

  task automatic test_drain();
    load_case("bound");
    initial_reset();
    drain_full_path(level_count - 1);
  endtask

  // each rotation level gives every partition two lanes of its own
  task automatic rotation_levels();
    for (int level = 1; level < level_count - 1; level++) begin
      run_level(level, level == level_count - 2);
      for (int bank = 0; bank < PARTITIONS; bank++)
        if (order_count[bank] < ROTATION_TAKES)
          fail($sformatf("level %0d: only %0d takes of partition %0d were checked for round-robin order", level,
                         order_count[bank], bank));
    end
  endtask

  task automatic test_bound();
    real clear_ns;
    real done_ns;
    real slack_ns;
    load_case("bound");
    initial_reset();

    write_reg(0, REG_PASS_BASE, lv_base[0]);
    command(CMD_CLEAR);
    clear_ns = command_accept_ns;
    poll_status(ST_PHASE | ST_DONE, ST_DONE, 200, "clear");
    done_ns = poll_seen_ns;
    // allowance: the command latency, the STATUS delay of 6 ring cycles and the poll step
    slack_ns = 6 * period_ns + 3 * RING_PERIOD_NS + 7 * RING_PERIOD_NS;
    $display("clear: done seen %0.1f ns after acceptance, bound %0.1f ns", done_ns - clear_ns,
             300 * period_ns + slack_ns);
    if (done_ns - clear_ns > 300 * period_ns + slack_ns)
      fail("clear ran past its bound of 300 cycles");

    command(CMD_START);
    lanes_load(0);
    wait_lanes_done(0);

    sb_load(0);
    command(CMD_SWEEP);
    wait_sweep_end(0, "bound sweep");
    sb_finish();
    check_counters(0);

    rotation_levels();
    drain_full_path(level_count - 1);
  endtask

  task automatic test_commands();
    real start_ns;
    logic [31:0] value;
    bit ack;
    int tag_sweep;
    int tag_clear;
    flit_t result;
    bit lost;
    load_case("commands");
    initial_reset();

    // idle: nop and the command register
    expect_command(CMD_NOP, 1'b1, "nop in idle");
    read_reg(0, REG_COMMAND, value);
    if (value[1:0] != CMD_NOP)
      fail("COMMAND does not read the nop just written");
    write_reg(0, REG_PASS_BASE, lv_base[0]);

    // clear in idle, then start and sweep in clear in consecutive ring cycles
    expect_command(CMD_CLEAR, 1'b1, "clear in idle");
    ring_issue(1'b1, 0, REG_COMMAND, CMD_START, 1'b0, tag_clear);
    ring_issue(1'b1, 0, REG_COMMAND, CMD_SWEEP, 1'b0, tag_sweep);
    ingress_opened_ns = $realtime;
    ring_wait(tag_clear, result, lost);
    if (!result.ack)
      fail("start in clear was refused");
    note_command(CMD_START, ring_entry_ns[tag_clear]);
    start_ns = ring_entry_ns[tag_clear];
    ring_wait(tag_sweep, result, lost);
    if (result.ack)
      fail("a sweep written in the ring cycle after a start was accepted");
    if (ring_entry_edge[tag_sweep] != ring_entry_edge[tag_clear] + 1)
      fail("the two command writes did not enter in consecutive ring cycles");
    expect_status(ST_PHASE | ST_HELD | ST_BUSY | ST_REFUSED, PHASE_CLEAR | ST_HELD | ST_BUSY | ST_REFUSED,
                  "start held in clear");
    expect_command(CMD_SWEEP, 1'b0, "sweep while a start is held");
    write_reg(0, REG_STATUS, ST_REFUSED);
    read_status(value);
    if ((value & ST_REFUSED) != 0)
      fail("STATUS.refused did not clear");

    // the held start opens expand, and the refused sweep never runs
    lanes_load(0);
    poll_status(ST_PHASE, PHASE_EXPAND, 200, "held start");
    read_reg(0, REG_COMMAND, value);
    if (value[1:0] != CMD_START)
      fail($sformatf("COMMAND reads %0d after the start", value[1:0]));

    // expand: start and clear are discarded, nop does nothing
    expect_command(CMD_START, 1'b1, "start in expand");
    expect_status(ST_PHASE | ST_DISCARDED, PHASE_EXPAND | ST_DISCARDED, "start discarded");
    expect_command(CMD_CLEAR, 1'b1, "clear in expand");
    expect_status(ST_PHASE | ST_DISCARDED | ST_HELD, PHASE_EXPAND | ST_DISCARDED, "clear discarded");
    expect_command(CMD_NOP, 1'b1, "nop in expand");
    wait_lanes_done(0);
    check_first_take(0, start_ns);
    expect_status(ST_PHASE, PHASE_EXPAND, "expand after discarded commands");

    // sweep in expand with the east lanes stalled; a clear right behind it is refused
    sb_load(0);
    hold_out_ready = 1'b1;
    ring_issue(1'b1, 0, REG_COMMAND, CMD_SWEEP, 1'b0, tag_sweep);
    ring_issue(1'b1, 0, REG_COMMAND, CMD_CLEAR, 1'b0, tag_clear);
    ring_wait(tag_sweep, result, lost);
    if (!result.ack)
      fail("sweep in expand was refused");
    note_command(CMD_SWEEP, ring_entry_ns[tag_sweep]);
    ring_wait(tag_clear, result, lost);
    if (result.ack)
      fail("a clear written in the ring cycle after a sweep was accepted");
    poll_status(ST_PHASE, PHASE_SWEEP, 200, "drain into sweep");
    if ((poll_status_value & ST_DISCARDED) != 0)
      fail("STATUS.discarded still set after a sweep was taken");

    // early clear while the sweep waits on out_ready, then a start that is refused
    expect_command(CMD_CLEAR, 1'b1, "clear in sweep");
    expect_status(ST_PHASE | ST_HELD | ST_BUSY, PHASE_SWEEP | ST_HELD | ST_BUSY, "clear held in sweep");
    expect_command(CMD_START, 1'b0, "start while a clear is held");
    repeat (1000) @(posedge clk);
    expect_status(ST_PHASE | ST_HELD, PHASE_SWEEP | ST_HELD, "sweep stalled by out_ready");
    hold_out_ready = 1'b0;
    stall_percent = 20;

    // the held clear runs after the sweep, and a second clear is held in it
    poll_status(ST_PHASE, PHASE_CLEAR, 600, "held clear");
    sb_finish();
    expect_command(CMD_CLEAR, 1'b1, "clear in clear");
    expect_status(ST_HELD, ST_HELD, "clear held in clear");
    wait_idle("two clears");
    stall_percent = 0;

    // level 1: start in idle, nop and a held start in its sweep
    command(CMD_START);
    lanes_load(1);
    wait_lanes_done(1);
    sb_load(1);
    hold_out_ready = 1'b1;
    command(CMD_SWEEP);
    poll_status(ST_PHASE, PHASE_SWEEP, 200, "level 1 sweep");
    expect_command(CMD_NOP, 1'b1, "nop in sweep");
    expect_command(CMD_START, 1'b1, "start in sweep");
    lanes_load(2);
    expect_status(ST_PHASE | ST_HELD, PHASE_SWEEP | ST_HELD, "start held in sweep");
    hold_out_ready = 1'b0;
    poll_status(ST_PHASE | ST_HELD, PHASE_EXPAND, 600, "held start after the sweep");
    sb_finish();

    // level 2: a sweep held in its sweep runs again and emits nothing (level 3)
    wait_lanes_done(2);
    sb_load(2);
    stall_percent = 30;
    command(CMD_SWEEP);
    poll_status(ST_PHASE, PHASE_SWEEP, 200, "level 2 sweep");
    expect_command(CMD_SWEEP, 1'b1, "sweep in sweep");
    wait_idle("level 2 and 3 sweeps");
    stall_percent = 0;
    sb_finish();

    // level 4: sweep in idle
    sb_load(4);
    command(CMD_SWEEP);
    wait_sweep_end(4, "sweep in idle");
    sb_finish();

    // level 5: nop and a held sweep in a clear
    sb_load(5);
    expect_command(CMD_CLEAR, 1'b1, "clear in idle");
    expect_command(CMD_NOP, 1'b1, "nop in clear");
    expect_command(CMD_SWEEP, 1'b1, "sweep in clear");
    expect_status(ST_PHASE | ST_HELD, PHASE_CLEAR | ST_HELD, "sweep held in clear");
    poll_status(ST_PHASE, PHASE_SWEEP, 400, "held sweep");
    wait_idle("sweep after clear");
    sb_finish();

    // level 6: an ordinary level, then every counter
    run_level(6, 1'b1);

    // flits that no node may take
    ring_access(1'b1, 9, REG_PASS_BASE, 32'hDEAD_0001, ack, value);
    if (ack)
      fail("a flit with hop 9 was acknowledged");
    ring_access(1'b1, 15, REG_COMMAND, CMD_CLEAR, ack, value);
    if (ack)
      fail("a flit with hop 15 was acknowledged");
    read_reg(0, REG_PASS_BASE, value);
    if (value != lv_base[0])
      fail("a flit with hop 9 wrote PASS_BASE");
    expect_status(ST_PHASE | ST_DONE, ST_DONE, "after flits with no target");
  endtask

  task automatic test_reset();
    real start_ns;
    logic [31:0] value;
    bit ack;
    longint released;
    int refused_before;
    load_case("reset");
    initial_reset();

    // level 0: IDs in flight and resident pending entries, then a core reset alone
    open_level(0);
    wait_lanes_done(0);
    repeat (3) @(posedge clk);
    core_reset_begin();
    repeat (RESET_ENTRY_CYCLES + 2) @(posedge clk);
    ring_access(1'b1, 0, REG_COMMAND, CMD_START, ack, value);
    if (ack)
      fail("a command write was accepted during a core reset");
    ring_access(1'b1, 0, REG_SNAPSHOT, 32'h1, ack, value);
    if (ack)
      fail("a snapshot write was accepted during a core reset");
    expect_status(ST_CORE_RESET | ST_REFUSED, ST_CORE_RESET | ST_REFUSED, "during core reset");
    write_reg(0, REG_PASS_BASE, lv_base[1]);

    // level 1 waits on the west lanes from the first cycle after the reset
    lanes_load(1);
    core_reset_end();
    released = ring_cycle;
    refused_before = commands_refused;
    command(CMD_CLEAR);
    $display("clear accepted %0d ring cycles after the core reset ended, after %0d refusals",
             ring_cycle - released, commands_refused - refused_before);
    expect_status(ST_CORE_RESET, 0, "after core reset");
    command(CMD_START);
    start_ns = command_accept_ns;
    wait_lanes_done(1);
    check_first_take(1, start_ns);
    sweep_level(1);
    check_counters(1);

    // level 2: a core reset in the middle of a stalled sweep
    command(CMD_START);
    lanes_load(2);
    wait_lanes_done(2);
    sb_load(2);
    stall_percent = 60;
    command(CMD_SWEEP);
    while (sb_seen_count < sb_expected_count / 3)
      @(posedge clk);
    core_reset_begin();
    sb_subset = 1'b1;
    repeat (RESET_ENTRY_CYCLES + 40) @(posedge clk);
    core_reset_end();
    sb_finish();
    stall_percent = 0;

    // nothing moves without a new command
    poll_status(ST_CORE_RESET, 0, 40, "core reset release");
    repeat (3) begin
      expect_status(ST_PHASE | ST_DONE | ST_HELD | ST_BUSY | ST_SNAP_BUSY | ST_CORE_RESET, ST_DONE,
                    "idle after core reset");
      repeat (40) @(posedge clk);
    end
    ring_access(1'b1, 0, REG_SNAPSHOT, 32'h1, ack, value);
    if (!ack)
      fail("snapshot after the core reset was refused");
    expect_counters_zero("after core reset");

    // level 3: a full level after it
    run_level(3, 1'b1);

    snapshot_reset_sweep();
  endtask

  // the copies of one node, first to first + count - 1, all equal to the reference
  function automatic bit node_copies_match(input logic [31:0] values [COPY_COUNT],
                                           input logic [31:0] reference [COPY_COUNT], input int first,
                                           input int count);
    for (int n = first; n < first + count; n++)
      if (values[n] !== reference[n])
        return 1'b0;
    return 1'b1;
  endfunction

  // A core reset that meets a snapshot may lose it or let it finish, and may
  // load a node's copies again from the last snapshot that the core made.
  // Each node therefore reads all the copies of the snapshot before or all
  // the counts at this write, never a mix of the two and never counts that no
  // snapshot took, such as the zeros that the reset leaves. A level of the
  // case runs before each write, so that the counts at it are above 0 and
  // differ from the snapshot before. The top node's counts at the write are
  // those of the case, and a partition's keep the rules of check_counters.
  task automatic snapshot_reset_sweep();
    logic [31:0] last [COPY_COUNT];
    bit ack;
    logic [31:0] value;
    if (level_count < SNAPSHOT_RESET_LEVEL + SNAPSHOT_RESET_LAST - SNAPSHOT_RESET_FIRST + 1)
      fail("the reset case has too few levels for the core resets around a snapshot");
    last = copy_values;
    for (int shift = SNAPSHOT_RESET_FIRST; shift <= SNAPSHOT_RESET_LAST; shift++) begin
      int level;
      int at;
      int tag;
      flit_t result;
      bit lost;
      real write_ns;
      string where;
      string outcome;
      level = SNAPSHOT_RESET_LEVEL + shift - SNAPSHOT_RESET_FIRST;
      run_level(level, 1'b0);
      at = lv_counters_at[level];

      // Issue the write just after a ring edge. It enters at the next edge
      // and the top node performs it at the one after, so rst_n can still
      // fall up to 6 clk cycles before it.
      @(posedge ring_clk);
      #0.01;
      ring_issue(1'b1, 0, REG_SNAPSHOT, 32'h1, 1'b0, tag);
      do begin
        @(posedge ring_clk);
        #0.01;
      end while (!ring_entry_edge.exists(tag));

      // rst_n falls between clk edges, shift cycles from the write
      write_ns = ring_entry_ns[tag];
      if ($realtime > write_ns + shift * period_ns)
        fail($sformatf("a core reset %0d clk cycles from a snapshot write comes too late to place", shift));
      while ($realtime < write_ns + shift * period_ns)
        @(posedge clk);
      core_reset_begin();
      repeat (RESET_ENTRY_CYCLES + 2) @(posedge clk);
      core_reset_end();
      ring_wait(tag, result, lost);
      poll_status(ST_CORE_RESET | ST_SNAP_BUSY, 0, 100, "core reset around a snapshot");

      read_copies();
      where = $sformatf("core reset %0d clk cycles from a snapshot write (ack %0b)", shift, result.ack);
      if (node_copies_match(copies_read, last, 0, 3))
        outcome = "the snapshot before";
      else if (copies_read[0] == case_words[at] && copies_read[1] == case_words[at + 1]
               && copies_read[2] == case_words[at + 2])
        outcome = "the counts at this write";
      else
        fail({$sformatf("%s: top copies read %0d %0d %0d, the last snapshot copied %0d %0d %0d", where,
                        copies_read[0], copies_read[1], copies_read[2], last[0], last[1], last[2]),
              $sformatf(", the counts at this write are %0d %0d %0d", case_words[at], case_words[at + 1],
                        case_words[at + 2])});
      for (int p = 0; p < PARTITIONS; p++)
        if (!node_copies_match(copies_read, last, 3 + 16 * p, 16))
          for (int s = 0; s < SUB_BANKS; s++) begin
            string problem;
            problem = sub_bank_problem(copies_read, p, s, at + 3 + 4 * (SUB_BANKS * p + s));
            if (problem != "")
              fail({$sformatf("%s: the copies of u_bank_%0d mix two snapshots", where, p),
                    $sformatf(" or hold counts that no snapshot took (%s)", problem)});
          end
      $display("%s: top copies %0d %0d %0d, %s", where, copies_read[0], copies_read[1], copies_read[2], outcome);
      last = copies_read;
    end

    // the next snapshot copies the counts that the resets cleared
    write_reg(0, REG_STATUS, ST_REFUSED);
    ring_access(1'b1, 0, REG_SNAPSHOT, 32'h1, ack, value);
    if (!ack)
      fail("snapshot after the core resets was refused");
    expect_counters_zero("after core resets around a snapshot");
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;
    int tag;
    flit_t result;
    bit lost;
    load_case("ring_reset");
    initial_reset();

    // level 0 runs on while the ring is reset in the middle of a flit
    gap_scheduled = 1'b1;
    gap_percent = 30;
    open_level(0);
    repeat (60) @(posedge clk);
    ring_issue(1'b0, 5, 2, 32'h0, 1'b0, tag);
    while (!ring_entry_edge.exists(tag))
      @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
    ring_reset_begin();
    repeat (RING_RESET_ENTRY_CYCLES + 8) @(posedge ring_clk);
    ring_reset_end();

    // the first flit enters on the first ring cycle allowed
    ring_issue(1'b0, 0, REG_STATUS, 32'h0, 1'b0, tag);
    ring_wait(tag, result, lost);
    if (lost || !result.ack)
      fail("the first ring access after the ring reset failed");
    if (ring_entry_edge[tag] != ring_earliest_entry)
      fail("the first flit after the ring reset did not enter on the first allowed cycle");
    if (result.data[2:0] != PHASE_EXPAND)
      fail($sformatf("the core left expand during a ring reset: %s", status_text(result.data)));
    if ((result.data & (ST_REFUSED | ST_BUSY | ST_SNAP_BUSY)) != 0)
      fail($sformatf("ring status not cleared by the ring reset: %s", status_text(result.data)));
    ring_settle();
    read_reg(0, REG_PASS_BASE, value);
    if (value != 0)
      fail($sformatf("PASS_BASE reads %h after the ring reset", value));
    read_reg(0, REG_COMMAND, value);
    if (value != 0)
      fail($sformatf("COMMAND reads %h after the ring reset", value));
    expect_counters_zero("after ring reset");

    wait_lanes_done(0);
    gap_scheduled = 1'b0;
    gap_percent = 0;
    sweep_level(0);
    check_counters(0);

    // a ring reset after the sweep changes no phase and clears the copies of that snapshot
    ring_reset_begin();
    repeat (RING_RESET_ENTRY_CYCLES + 4) @(posedge ring_clk);
    ring_reset_end();
    ring_settle();
    repeat (3) begin
      expect_status(ST_PHASE | ST_DONE | ST_HELD, ST_DONE, "idle after ring reset");
      repeat (40) @(posedge clk);
    end
    expect_counters_zero("after a ring reset that followed a snapshot");

    run_level(1, 1'b1);
  endtask

  // watchdog

  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns))
      limit_ns = 60000.0;
    #(limit_ns);
    fail("watchdog: the run did not finish");
  end

  `include "status_dropped_cases.sv"

  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_status = $test$plusargs("trace_status");
    rng_state = 32'h9E37_79B9 ^ 32'(seed * 32'h85EB_CA6B);
    if (rng_state == 0)
      rng_state = 32'h1;
    for (int lane = 0; lane < LANES_IN; lane++) begin
      lane_index[lane] = 0;
      lane_total[lane] = 0;
      lane_gap_left[lane] = 0;
    end
    for (int lane = 0; lane < LANES_OUT; lane++) begin
      lane_stall_left[lane] = 0;
      out_waiting_id[lane] = '0;
    end
    $display("test %s seed %0d clk period %0.4f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "coalesce": test_coalesce();
      "backpressure": test_backpressure();
      "commands": test_commands();
      "reset": test_reset();
      "ring_reset": test_ring_reset();
      "r1": test_r1();
      "window": test_window();
      "counters": test_counters();
      "bound": test_bound();
      "drain": test_drain();
      "random": test_random();
      default: test_status_dropped(test_name);
    endcase
    if ($test$plusargs("status_dropped"))
      test_status_dropped_all();

    // a failure ends the run at the end of its time step, so the main process may still get here
    if (!finished) begin
      $display("FIGURE cycles %0d", core_cycle);
      finished = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
