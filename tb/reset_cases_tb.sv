`timescale 1ns/1fs

module reset_cases_tb;

  localparam int LANES_IN = 16;
  localparam int LANES_OUT = 8;
  localparam int PARTITIONS = 8;
  localparam int SUB_BANKS = 4;
  localparam int CHAINS = 100;
  localparam int PASS = 1 << 19;
  localparam int RING_NODES = 9;
  localparam real RING_PERIOD_NS = 5.0;
  localparam int COPY_COUNT = 3 + 16 * PARTITIONS;

  // top node registers
  localparam int REG_PASS_BASE = 0;
  localparam int REG_COMMAND = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_SNAPSHOT = 3;
  localparam int REG_IDS_ACCEPTED = 4;

  localparam int CMD_NOP = 0;
  localparam int CMD_CLEAR = 1;
  localparam int CMD_START = 2;
  localparam int CMD_SWEEP = 3;
  localparam int NO_COMMAND = -1;

  localparam logic [31:0] ST_PHASE = 32'h7;
  localparam logic [31:0] ST_HELD = 32'h1 << 3;
  localparam logic [31:0] ST_DISCARDED = 32'h1 << 4;
  localparam logic [31:0] ST_BUSY = 32'h1 << 5;
  localparam logic [31:0] ST_REFUSED = 32'h1 << 6;
  localparam logic [31:0] ST_CORE_RESET = 32'h1 << 7;
  localparam logic [31:0] ST_DONE = 32'h1 << 8;
  localparam logic [31:0] ST_SNAP_BUSY = 32'h1 << 9;
  localparam logic [31:0] ST_DROPPED = 32'h1 << 10;
  localparam logic [31:0] ST_CORE_FIELDS = ST_PHASE | ST_HELD | ST_DISCARDED | ST_DONE | ST_DROPPED;
  localparam logic [31:0] ST_IDLE_MASK = ST_PHASE | ST_HELD | ST_DONE | ST_BUSY | ST_SNAP_BUSY | ST_CORE_RESET;

  // STATUS.core_reset bounds, counted from L and from H
  localparam int SET_CLK_CYCLES = 3;
  localparam int SET_RING_CYCLES = 3;
  localparam int CLEAR_CLK_CYCLES = 15;
  localparam int CLEAR_RING_CYCLES = 3;
  // or counted from L after a short reset, whichever is later
  localparam int CLEAR_LOW_CLK_CYCLES = 7;
  localparam int CLEAR_LOW_RING_CYCLES = 6;
  // reads in a row that show core_reset, at one read a ring edge
  localparam int SHOWN_READS = 2;
  // clk edges after L from which every in_ready must read low
  localparam int QUIET_EDGES = 8;
  // the top node takes flits again at H1 + 3, and snapshot writes at H1 + 8
  localparam int RING_RETURN = 3;
  localparam int SNAPSHOT_RETURN = 8;

  // core state at the start of a ring reset scenario
  localparam int BASE_IDLE = 0;
  localparam int BASE_CLEARING = 1;

  // flits of a planned window
  localparam int ITEM_STATUS = 0;
  localparam int ITEM_COMMAND = 1;
  localparam int ITEM_SNAPSHOT = 2;
  localparam int ITEM_REGISTER = 3;
  localparam int ACK_EITHER = 2;

  // writes after the ring reset
  localparam int PATTERN_THREE = 0;
  localparam int PATTERN_LATE = 1;
  localparam int PATTERN_LAST = 2;
  localparam int PATTERN_SNAPSHOT_PAIR = 3;
  localparam int PATTERN_SNAPSHOT_LATE = 4;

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

  string test_name = "";
  real period_ns = 0.6667;
  int seed = 1;
  logic [31:0] rng_state = 32'h1;

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic real random_fraction(input real low, input real high);
    return low + (high - low) * (real'(random32()) / 4294967296.0);
  endfunction

  function automatic void bench_error(input string text);
    $display("RESET CASE %s FAIL: bench error: %s (at %0.3f ns)", test_name, text, $realtime);
    $fatal(1, "bench error");
  endfunction

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6667;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the ring clock starts at an odd offset to keep the two clocks apart in phase
  initial begin
    #1.37;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // scenario verdicts

  string scenario_name = "";
  string scenario_fault = "";
  real scenario_fault_ns = 0.0;
  int scenarios_run = 0;
  int scenarios_failed = 0;
  string first_failure = "";

  // the earliest wrong read or event of the scenario is the one reported
  function automatic void note_fault(input real at_ns, input string text);
    if (scenario_fault == "" || at_ns < scenario_fault_ns) begin
      scenario_fault = text;
      scenario_fault_ns = at_ns;
    end
  endfunction

  function automatic bit faulty();
    return scenario_fault != "";
  endfunction

  // clk side: edges, rst_n, west and east lanes

  longint clk_edge = 0;
  real clk_edge_ns = 0.0;
  longint low_edge = -1;
  real low_ns = 0.0;
  longint high_edge = -1;
  real high_ns = 0.0;
  logic rst_n_sampled = 1'b0;
  event clk_tick;

  bit lanes_on = 1'b0;
  logic [31:0] lane_ids [LANES_IN][$];
  logic [31:0] window_base = '0;
  longint taken_count = 0;
  longint dropped_count = 0;
  longint emitted_count = 0;
  longint first_take_edge = -1;
  bit emitted_on = 1'b0;
  int emitted_ids [logic [31:0]];

  longint quiet_from = -1;
  longint quiet_edge = -1;
  real quiet_ns = 0.0;
  logic [LANES_IN-1:0] quiet_value = '0;

  real ready_rises [$];
  bit ready_before = 1'b0;

  // first clk edge from full_from that samples every in_ready high
  longint full_from = -1;
  longint full_edge = -1;

  always @(posedge clk) begin
    clk_edge++;
    clk_edge_ns = $realtime;
    if (!rst_n && rst_n_sampled) begin
      low_edge = clk_edge;
      low_ns = $realtime;
      high_edge = -1;
    end
    if (rst_n && !rst_n_sampled) begin
      high_edge = clk_edge;
      high_ns = $realtime;
    end
    rst_n_sampled = rst_n;

    // west lanes
    for (int lane = 0; lane < LANES_IN; lane++) begin
      if (in_valid[lane] && in_ready[lane]) begin
        taken_count++;
        if (in_id[32*lane +: 32] - window_base >= PASS)
          dropped_count++;
        if (first_take_edge < 0) begin
          first_take_edge = clk_edge;
        end
        void'(lane_ids[lane].pop_front());
      end
      if (lanes_on && lane_ids[lane].size() > 0) begin
        in_valid[lane] <= 1'b1;
        in_id[32*lane +: 32] <= lane_ids[lane][0];
      end else begin
        in_valid[lane] <= 1'b0;
      end
    end

    // east lanes, always ready
    for (int lane = 0; lane < LANES_OUT; lane++)
      if (out_valid[lane] === 1'b1 && out_ready[lane]) begin
        emitted_count++;
        if (emitted_on)
          emitted_ids[out_id[32*lane +: 32]]++;
      end

    // expand is the only phase with in_ready high while the lanes are idle
    if ((|in_ready) && !ready_before)
      ready_rises.push_back($realtime);
    ready_before = |in_ready;

    if (quiet_from >= 0 && clk_edge >= quiet_from && in_ready !== '0 && quiet_edge < 0) begin
      quiet_edge = clk_edge;
      quiet_ns = $realtime;
      quiet_value = in_ready;
    end
    if (full_from >= 0 && clk_edge >= full_from && in_ready === '1 && full_edge < 0)
      full_edge = clk_edge;
    -> clk_tick;
  end

  function automatic bit lanes_empty();
    for (int lane = 0; lane < LANES_IN; lane++)
      if (lane_ids[lane].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic lanes_clear();
    lanes_on = 1'b0;
    for (int lane = 0; lane < LANES_IN; lane++)
      lane_ids[lane].delete();
  endtask

  // random IDs spread over the lanes, one in twenty outside the window
  task automatic lanes_load(input int count);
    for (int index = 0; index < count; index++) begin
      logic [31:0] vertex;
      if (random_below(20) == 0)
        vertex = window_base + PASS + random32() % (1 << 24);
      else
        vertex = window_base + random32() % PASS;
      lane_ids[index % LANES_IN].push_back(vertex);
    end
  endtask

  task automatic counts_clear();
    taken_count = 0;
    dropped_count = 0;
    emitted_count = 0;
  endtask

  // clk edge labels

  function automatic string clk_label(input longint edge_number);
    if (high_edge >= 0 && edge_number >= high_edge)
      return $sformatf("clk edge %0d (H + %0d)", edge_number, edge_number - high_edge);
    if (low_edge >= 0 && edge_number >= low_edge)
      return $sformatf("clk edge %0d (L + %0d)", edge_number, edge_number - low_edge);
    return $sformatf("clk edge %0d", edge_number);
  endfunction

  // ring side: edges, ring_rst_n, flits

  longint ring_edge = 0;
  real ring_edge_ns = 0.0;
  longint ring_low_edge = -1;
  longint ring_high_edge = -1;
  logic ring_rst_n_sampled = 1'b0;
  bit ring_started = 1'b0;
  event ring_tick;

  flit_t plan [longint];
  int plan_tag [longint];
  int next_tag = 0;
  flit_t flit_sent [int];
  flit_t flit_result [int];
  bit flit_back [int];
  bit flit_lost [int];
  longint flit_edge [int];
  real flit_ns [int];
  int flight [$];

  // L1 and H1 of the scenario, for labels
  longint mark_low = -1;
  longint mark_high = -1;

  function automatic string ring_label(input longint edge_number);
    if (mark_high >= 0 && edge_number >= mark_high)
      return $sformatf("ring edge %0d (H1 + %0d)", edge_number, edge_number - mark_high);
    if (mark_low >= 0 && edge_number >= mark_low)
      return $sformatf("ring edge %0d (L1 + %0d)", edge_number, edge_number - mark_low);
    if (mark_low >= 0)
      return $sformatf("ring edge %0d (L1 - %0d)", edge_number, mark_low - edge_number);
    return $sformatf("ring edge %0d", edge_number);
  endfunction

  // a read in a core reset case, placed against L in clk cycles
  function automatic string read_label(input int tag);
    if (low_edge >= 0)
      return $sformatf("ring edge %0d (L + %0.1f clk cycles)", flit_edge[tag], (flit_ns[tag] - low_ns) / period_ns);
    return $sformatf("ring edge %0d", flit_edge[tag]);
  endfunction

  function automatic logic [3:0] exit_hop(input flit_t sent);
    if (sent.hop < RING_NODES)
      return 4'(7 + sent.hop);
    return sent.hop - 4'(RING_NODES);
  endfunction

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_edge_ns = $realtime;
    if (!ring_rst_n && ring_rst_n_sampled) begin
      ring_low_edge = ring_edge;
      ring_high_edge = -1;
    end
    if (ring_rst_n && !ring_rst_n_sampled)
      ring_high_edge = ring_edge;
    ring_rst_n_sampled = ring_rst_n;

    // exit, 9 ring cycles after the top node took the flit
    if (flight.size() > 0 && flit_edge[flight[0]] + RING_NODES == ring_edge) begin
      int tag;
      flit_t sent;
      flit_t seen;
      tag = flight.pop_front();
      sent = flit_sent[tag];
      if (ring_out_valid !== 1'b1) begin
        flit_lost[tag] = 1'b1;
        flit_result[tag] = {1'b0, 1'b0, 4'h0, 4'h0, 32'hx};
        note_fault($realtime, $sformatf("the flit taken at %s never left the ring", ring_label(flit_edge[tag])));
      end else begin
        seen = {ring_out_write, ring_out_ack, ring_out_hop, ring_out_reg, ring_out_data};
        flit_result[tag] = seen;
        if ($isunknown(seen))
          note_fault($realtime, $sformatf("the flit taken at %s left the ring with unknown fields",
                                          ring_label(flit_edge[tag])));
        else if (seen.write != sent.write || seen.register != sent.register || seen.hop != exit_hop(sent)
                 || (sent.write && seen.data != sent.data))
          note_fault($realtime, $sformatf("the flit taken at %s left the ring as write %0b reg %0d hop %0d data %h",
                                          ring_label(flit_edge[tag]), seen.write, seen.register, seen.hop,
                                          seen.data));
      end
      flit_back[tag] = 1'b1;
    end else if (ring_started && ring_out_valid !== 1'b0) begin
      note_fault($realtime, $sformatf("ring_out_valid is %b at %s with no flit due", ring_out_valid,
                                      ring_label(ring_edge)));
    end

    // entry; the top node takes the flit at the next edge
    if (plan.exists(ring_edge + 1)) begin
      flit_t flit;
      int tag;
      flit = plan[ring_edge + 1];
      tag = plan_tag[ring_edge + 1];
      plan.delete(ring_edge + 1);
      plan_tag.delete(ring_edge + 1);
      ring_in_valid <= 1'b1;
      ring_in_write <= flit.write;
      ring_in_ack <= flit.ack;
      ring_in_hop <= flit.hop;
      ring_in_reg <= flit.register;
      ring_in_data <= flit.data;
      flit_ns[tag] = $realtime + RING_PERIOD_NS;
      flight.push_back(tag);
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_write <= 1'b0;
      ring_in_ack <= 1'b0;
      ring_in_hop <= '0;
      ring_in_reg <= '0;
      ring_in_data <= '0;
    end
    -> ring_tick;
  end

  function automatic int plan_access(input longint edge_number, input bit write, input int hop, input int register,
                                     input logic [31:0] data);
    flit_t flit;
    int tag;
    if (edge_number < ring_edge + 2)
      bench_error($sformatf("a flit planned for ring edge %0d at ring edge %0d", edge_number, ring_edge));
    if (plan.exists(edge_number))
      bench_error($sformatf("two flits planned for ring edge %0d", edge_number));
    flit.write = write;
    flit.ack = 1'b0;
    flit.hop = 4'(hop);
    flit.register = 4'(register);
    flit.data = data;
    tag = next_tag++;
    plan[edge_number] = flit;
    plan_tag[edge_number] = tag;
    flit_sent[tag] = flit;
    flit_back[tag] = 1'b0;
    flit_lost[tag] = 1'b0;
    flit_edge[tag] = edge_number;
    flit_ns[tag] = 0.0;
    return tag;
  endfunction

  function automatic int plan_status(input longint edge_number);
    return plan_access(edge_number, 1'b0, 0, REG_STATUS, 32'hA5A5_5A5A);
  endfunction

  function automatic int plan_command(input longint edge_number, input int code);
    return plan_access(edge_number, 1'b1, 0, REG_COMMAND, 32'(code));
  endfunction

  function automatic int plan_snapshot(input longint edge_number);
    return plan_access(edge_number, 1'b1, 0, REG_SNAPSHOT, 32'h1);
  endfunction

  function automatic longint next_free_edge();
    longint edge_number;
    edge_number = ring_edge + 2;
    while (plan.exists(edge_number))
      edge_number++;
    return edge_number;
  endfunction

  task automatic wait_back(input int tag);
    int waited;
    waited = 0;
    while (!flit_back[tag]) begin
      @(ring_tick);
      waited++;
      if (waited > 4000)
        bench_error($sformatf("the flit planned for ring edge %0d did not come back", flit_edge[tag]));
    end
  endtask

  task automatic wait_ring_edge(input longint edge_number);
    while (ring_edge < edge_number)
      @(ring_tick);
    if (ring_edge != edge_number)
      bench_error($sformatf("ring edge %0d passed while waiting for it", edge_number));
  endtask

  task automatic access(input bit write, input int hop, input int register, input logic [31:0] data,
                        output bit ack, output logic [31:0] value);
    int tag;
    tag = plan_access(next_free_edge(), write, hop, register, data);
    wait_back(tag);
    ack = flit_result[tag].ack;
    value = flit_result[tag].data;
  endtask

  task automatic read_status(output logic [31:0] status);
    bit ack;
    access(1'b0, 0, REG_STATUS, 32'h0, ack, status);
  endtask

  // a command write, written again until the top node accepts it
  task automatic command(input int code, output bit accepted);
    logic [31:0] unused;
    accepted = 1'b0;
    for (int attempt = 0; attempt < 300 && !accepted; attempt++)
      access(1'b1, 0, REG_COMMAND, 32'(code), accepted, unused);
  endtask

  // STATUS read once a ring cycle until it matches
  task automatic poll(input logic [31:0] mask, input logic [31:0] value, input int limit,
                      output logic [31:0] status, output bit matched);
    int tags [$];
    int issued;
    issued = 0;
    matched = 1'b0;
    status = 'x;
    while (!matched) begin
      if (issued < limit) begin
        tags.push_back(plan_status(next_free_edge()));
        issued++;
      end
      @(ring_tick);
      while (!matched && tags.size() > 0 && flit_back[tags[0]]) begin
        int tag;
        tag = tags.pop_front();
        status = flit_result[tag].data;
        if ((status & mask) == value)
          matched = 1'b1;
      end
      if (!matched && issued >= limit && tags.size() == 0)
        return;
    end
  endtask

  function automatic string status_text(input logic [31:0] status);
    return $sformatf("0x%03h (phase %0d held %0b discarded %0b busy %0b refused %0b core_reset %0b done %0b snap_busy %0b dropped %0b)",
                     status[11:0], status[2:0], status[3], status[4], status[5], status[6], status[7], status[8],
                     status[9], status[10]);
  endfunction

  function automatic string command_name(input int code);
    case (code)
      CMD_NOP: return "nop";
      CMD_CLEAR: return "clear";
      CMD_START: return "start";
      CMD_SWEEP: return "sweep";
      default: return "none";
    endcase
  endfunction

  // wait for idle and done with nothing outstanding
  task automatic wait_idle(input int limit, input string what);
    logic [31:0] status;
    bit matched;
    poll(ST_IDLE_MASK, ST_DONE, limit, status, matched);
    if (!matched)
      note_fault($realtime, $sformatf("%s: STATUS still reads %s after %0d reads", what, status_text(status), limit));
  endtask

  task automatic scenario_begin(input string name);
    scenario_name = name;
    scenario_fault = "";
    mark_low = -1;
    mark_high = -1;
  endtask

  task automatic scenario_end(input string detail);
    scenarios_run++;
    if (faulty()) begin
      scenarios_failed++;
      if (first_failure == "")
        first_failure = {scenario_name, ": ", scenario_fault};
      $display("%s: FAIL, %s", scenario_name, scenario_fault);
    end else begin
      $display("%s: pass%s", scenario_name, detail);
    end
  endtask

  task automatic verdict(input int minimum_run);
    if (scenarios_run < minimum_run && scenarios_failed == 0)
      $display("RESET CASE %s FAIL: only %0d of at least %0d scenarios reached their checks", test_name, scenarios_run,
               minimum_run);
    else if (scenarios_failed > 0)
      $display("RESET CASE %s FAIL: %0d of %0d scenarios failed, first %s", test_name, scenarios_failed,
               scenarios_run, first_failure);
    else
      $display("RESET CASE %s PASS", test_name);
    if (scenarios_failed > 0 || scenarios_run < minimum_run)
      $error("reset case %s failed", test_name);
  endtask

  // resets

  // both resets from any state; flits still in the ring are let out first
  task automatic power_on();
    int waited;
    waited = 0;
    while (flight.size() > 0 && waited < 20) begin
      @(ring_tick);
      waited++;
    end
    plan.delete();
    plan_tag.delete();
    ring_started = 1'b0;
    lanes_clear();
    quiet_from = -1;
    #(period_ns * 0.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (16) @(ring_tick);
    #(RING_PERIOD_NS * 0.4 + 0.003);
    ring_rst_n = 1'b1;
    repeat (4) @(ring_tick);
    ring_started = 1'b1;
    @(clk_tick);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    counts_clear();
    window_base = '0;
    wait_idle(100, "after power-on");
  endtask

  // rst_n falls at fall_ns and rises between the edges-th clk edge that samples it low and the next
  task automatic core_reset_pulse(input real fall_ns, input int edges);
    if (fall_ns < $realtime)
      bench_error("a core reset placed in the past");
    #(fall_ns - $realtime);
    rst_n = 1'b0;
    repeat (edges) @(clk_tick);
    #(period_ns * random_fraction(0.2, 0.8));
    rst_n = 1'b1;
  endtask

  // a long core reset that brings the core back to idle after a failed scenario
  task automatic core_recover();
    logic [31:0] status;
    bit matched;
    lanes_clear();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (12) @(clk_tick);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    counts_clear();
    window_base = '0;
    poll(ST_IDLE_MASK, ST_DONE, 200, status, matched);
    if (!matched)
      power_on();
  endtask

  // ring_rst_n falls before ring edge low and rises before low + edges, so L1 = low and H1 = low + edges
  task automatic ring_reset_at(input longint low, input int edges);
    wait_ring_edge(low - 1);
    #(RING_PERIOD_NS * 0.4 + 0.003);
    ring_rst_n = 1'b0;
    wait_ring_edge(low + edges - 1);
    #(RING_PERIOD_NS * 0.4 + 0.003);
    ring_rst_n = 1'b1;
    wait_ring_edge(low + edges);
    if (ring_low_edge != low || ring_high_edge != low + edges)
      bench_error($sformatf("ring reset seen from %0d to %0d, placed from %0d to %0d", ring_low_edge, ring_high_edge,
                            low, low + edges));
  endtask

  // counter copies

  logic [31:0] copies [COPY_COUNT];
  logic [31:0] reference [COPY_COUNT];

  function automatic string copy_name(input int index);
    if (index < 3)
      return $sformatf("top register %0d", REG_IDS_ACCEPTED + index);
    return $sformatf("u_bank_%0d register %0d (counter %0d of sub-bank %0d)", (index - 3) / 16, (index - 3) % 16,
                     (index - 3) % 4, ((index - 3) % 16) / 4);
  endfunction

  function automatic int copy_hop(input int index);
    return index < 3 ? 0 : 1 + (index - 3) / 16;
  endfunction

  function automatic int copy_register(input int index);
    return index < 3 ? REG_IDS_ACCEPTED + index : (index - 3) % 16;
  endfunction

  // every ring register that a ring reset clears: STATUS, PASS_BASE, COMMAND, then the copies
  localparam int LISTED_COUNT = 3 + COPY_COUNT;

  function automatic int listed_hop(input int index);
    return index < 3 ? 0 : copy_hop(index - 3);
  endfunction

  function automatic int listed_register(input int index);
    case (index)
      0: return REG_STATUS;
      1: return REG_PASS_BASE;
      2: return REG_COMMAND;
      default: return copy_register(index - 3);
    endcase
  endfunction

  function automatic string listed_name(input int index);
    case (index)
      0: return "STATUS";
      1: return "PASS_BASE";
      2: return "COMMAND";
      default: return copy_name(index - 3);
    endcase
  endfunction

  task automatic read_copies(output logic [31:0] values [COPY_COUNT]);
    int tags [COPY_COUNT];
    longint edge_number;
    edge_number = next_free_edge();
    for (int index = 0; index < COPY_COUNT; index++) begin
      while (plan.exists(edge_number))
        edge_number++;
      tags[index] = plan_access(edge_number, 1'b0, copy_hop(index), copy_register(index), 32'h0);
      edge_number++;
    end
    for (int index = 0; index < COPY_COUNT; index++) begin
      wait_back(tags[index]);
      values[index] = flit_result[tags[index]].ack ? flit_result[tags[index]].data : 32'hx;
      if (!flit_result[tags[index]].ack)
        note_fault(flit_ns[tags[index]], $sformatf("read of %s at %s was not acknowledged", copy_name(index),
                                                   ring_label(flit_edge[tags[index]])));
    end
  endtask

  function automatic longint counter_sum(input logic [31:0] values [COPY_COUNT], input int counter);
    longint sum;
    sum = 0;
    for (int p = 0; p < PARTITIONS; p++)
      for (int s = 0; s < SUB_BANKS; s++)
        sum += values[3 + 16 * p + 4 * s + counter];
    return sum;
  endfunction

  // a snapshot, and every copy once its flit has left the ring
  task automatic snapshot_copies(input string what, output logic [31:0] values [COPY_COUNT]);
    bit ack;
    logic [31:0] unused;
    access(1'b1, 0, REG_SNAPSHOT, 32'h1, ack, unused);
    if (!ack)
      note_fault($realtime, $sformatf("%s: snapshot write refused", what));
    read_copies(values);
  endtask

  // copies against the lane counts, with the rules that tie the partitions to the top
  task automatic check_counts(input logic [31:0] values [COPY_COUNT], input string what);
    if (values[0] != taken_count || values[1] != dropped_count || values[2] != emitted_count)
      note_fault($realtime, $sformatf("%s: top copies read %0d accepted %0d dropped %0d emitted, the lanes counted %0d %0d %0d",
                                      what, values[0], values[1], values[2], taken_count, dropped_count,
                                      emitted_count));
    else if (counter_sum(values, 0) != taken_count - dropped_count)
      note_fault($realtime, $sformatf("%s: counter 0 of all sub-banks sums to %0d, IDS_ACCEPTED - IDS_DROPPED is %0d",
                                      what, counter_sum(values, 0), taken_count - dropped_count));
    else if (counter_sum(values, 3) != emitted_count)
      note_fault($realtime, $sformatf("%s: counter 3 of all sub-banks sums to %0d, IDS_EMITTED is %0d", what,
                                      counter_sum(values, 3), emitted_count));
  endtask

  // one level from a clear, with IDs, to the end of its sweep
  task automatic run_level(input logic [31:0] base, input int ids, input string what);
    bit accepted;
    bit ack;
    logic [31:0] unused;
    logic [31:0] status;
    bit matched;
    longint limit;
    access(1'b1, 0, REG_PASS_BASE, base, ack, unused);
    command(CMD_CLEAR, accepted);
    window_base = base;
    wait_idle(400, {what, " clear"});
    command(CMD_START, accepted);
    poll(ST_PHASE, 2, 40, status, matched);
    lanes_load(ids);
    lanes_on = 1'b1;
    limit = clk_edge + 200 + 8 * ids;
    while (!lanes_empty() && clk_edge < limit)
      @(clk_tick);
    if (!lanes_empty())
      note_fault($realtime, $sformatf("%s: the west lanes still hold IDs", what));
    lanes_clear();
    command(CMD_SWEEP, accepted);
    wait_idle(800, {what, " sweep"});
  endtask

  // ring reset, command and snapshot handshakes

  // a planned flit of the window around a ring reset
  int item_tag [$];
  int item_kind [$];
  int item_code [$];
  int item_ack [$];

  task automatic item_add(input longint edge_number, input int kind, input int code, input int ack_expected);
    int tag;
    case (kind)
      ITEM_STATUS: tag = plan_status(edge_number);
      ITEM_COMMAND: tag = plan_command(edge_number, code);
      ITEM_SNAPSHOT: tag = plan_snapshot(edge_number);
      default: tag = plan_access(edge_number, 1'b0, listed_hop(code), listed_register(code), 32'h0);
    endcase
    item_tag.push_back(tag);
    item_kind.push_back(kind);
    item_code.push_back(code);
    item_ack.push_back(ack_expected);
  endtask

  task automatic items_clear();
    item_tag.delete();
    item_kind.delete();
    item_code.delete();
    item_ack.delete();
  endtask

  task automatic items_wait();
    foreach (item_tag[n])
      wait_back(item_tag[n]);
  endtask

  // the core's phases as a sequence of clear (C), expand (E) and sweep (S),
  // each command applied once the one before it has left the holding register
  int model_phase = 0;
  string model_sequence = "";
  bit model_discarded = 1'b0;

  function automatic void model_apply(input int code);
    if (code == CMD_NOP || code == NO_COMMAND)
      return;
    if (model_phase == 1 || model_phase == 4)
      model_phase = 0;
    if (model_phase == 0) begin
      model_discarded = 1'b0;
      case (code)
        CMD_CLEAR: begin model_phase = 1; model_sequence = {model_sequence, "C"}; end
        CMD_START: begin model_phase = 2; model_sequence = {model_sequence, "E"}; end
        default: begin model_phase = 4; model_sequence = {model_sequence, "S"}; end
      endcase
    end else if (code == CMD_SWEEP) begin
      model_phase = 4;
      model_discarded = 1'b0;
      model_sequence = {model_sequence, "S"};
    end else begin
      model_discarded = 1'b1;
    end
  endfunction

  function automatic int model_final();
    return model_phase == 2 ? 2 : 0;
  endfunction

  // STATUS reads of the scenario, for the observed sequence
  real seen_ns [$];
  logic [31:0] seen_status [$];

  function automatic string observed_sequence();
    string letters;
    int rise;
    int previous;
    letters = "";
    rise = 0;
    previous = -1;
    foreach (seen_ns[n]) begin
      int phase;
      while (rise < ready_rises.size() && ready_rises[rise] < seen_ns[n]) begin
        letters = {letters, "E"};
        rise++;
      end
      phase = int'(seen_status[n][2:0]);
      if (phase == 1 && previous != 1)
        letters = {letters, "C"};
      if (phase == 4 && previous != 4)
        letters = {letters, "S"};
      previous = phase;
    end
    while (rise < ready_rises.size()) begin
      letters = {letters, "E"};
      rise++;
    end
    return letters;
  endfunction

  function automatic bit is_prefix(input string head, input string whole);
    if (head.len() > whole.len())
      return 1'b0;
    return whole.substr(0, head.len() - 1) == head || head.len() == 0;
  endfunction

  // STATUS reads until the model's last phase is reached, then 20 more that must not change
  task automatic observe(input string what);
    int tags [$];
    int issued;
    int stable;
    bit reached;
    logic [31:0] final_status;
    logic [31:0] final_mask;
    final_mask = ST_PHASE | ST_HELD | ST_DISCARDED | ST_BUSY | ST_CORE_RESET | ST_DONE | ST_SNAP_BUSY;
    final_status = 32'(model_final()) | (model_final() == 0 ? ST_DONE : 32'h0)
                   | (model_discarded ? ST_DISCARDED : 32'h0);
    issued = 0;
    stable = 0;
    reached = 1'b0;
    while (!faulty() && !(reached && stable >= 20)) begin
      if (issued > 900) begin
        note_fault($realtime, $sformatf("%s: phases %s expected, %s observed, and STATUS still reads %s after %0d reads",
                                        what, model_sequence, observed_sequence(), status_text(seen_status[$]),
                                        issued));
        break;
      end
      tags.push_back(plan_status(next_free_edge()));
      issued++;
      @(ring_tick);
      while (tags.size() > 0 && flit_back[tags[0]]) begin
        int tag;
        logic [31:0] status;
        string letters;
        tag = tags.pop_front();
        status = flit_result[tag].data;
        seen_ns.push_back(flit_ns[tag]);
        seen_status.push_back(status);
        letters = observed_sequence();
        if (!is_prefix(letters, model_sequence))
          note_fault(flit_ns[tag], $sformatf("%s: STATUS read at %s shows %s, phases %s observed, %s expected",
                                             what, ring_label(flit_edge[tag]), status_text(status), letters,
                                             model_sequence));
        else if (reached && (status & final_mask) != final_status)
          note_fault(flit_ns[tag], $sformatf("%s: STATUS read at %s shows %s after the last expected phase",
                                             what, ring_label(flit_edge[tag]), status_text(status)));
        else if (reached)
          stable++;
        else if (letters == model_sequence && (status & final_mask) == final_status)
          reached = 1'b1;
      end
    end
    foreach (tags[n])
      wait_back(tags[n]);
    if (!faulty() && (model_final() == 2 ? in_ready !== '1 : in_ready !== '0))
      note_fault($realtime, $sformatf("%s: in_ready reads %h with the core in phase %0d", what, in_ready,
                                      model_final()));
  endtask

  // back to idle after a scenario, or both resets and a new level after a failed one
  task automatic scenario_cleanup();
    bit accepted;
    if (!faulty() && model_final() == 2) begin
      command(CMD_SWEEP, accepted);
      wait_idle(800, "cleanup");
    end
    if (faulty()) begin
      power_on();
      prime();
    end
  endtask

  // a level with IDs, so that every counter copy has something to lose
  task automatic prime();
    string kept;
    kept = scenario_fault;
    scenario_fault = "";
    counts_clear();
    run_level(32'h0123_0000, 480, "prime");
    snapshot_copies("prime", reference);
    check_counts(reference, "prime");
    if (faulty())
      bench_error({"the level before the scenarios failed: ", scenario_fault});
    scenario_fault = kept;
  endtask

  // a refused snapshot sets STATUS.refused, and the base state is reached
  task automatic preamble(input int base, output bit ready);
    int first;
    int second;
    logic [31:0] status;
    bit matched;
    bit accepted;
    ready = 1'b0;
    wait_idle(800, "setup");
    if (faulty())
      return;
    first = plan_snapshot(next_free_edge());
    second = plan_snapshot(flit_edge[first] + 1);
    wait_back(second);
    if (flit_result[first].ack !== 1'b1 || flit_result[second].ack !== 1'b0) begin
      note_fault(flit_ns[second], $sformatf("setup: snapshot writes at ring edges %0d and %0d ack %b and %b, expected 1 and 0",
                                            flit_edge[first], flit_edge[second], flit_result[first].ack,
                                            flit_result[second].ack));
      return;
    end
    poll(ST_SNAP_BUSY | ST_REFUSED, ST_REFUSED, 40, status, matched);
    if (!matched) begin
      note_fault($realtime, $sformatf("setup: STATUS reads %s, expected refused and no snap_busy", status_text(status)));
      return;
    end
    // A clear lasts about 35 ring cycles at the shorter period, and each
    // answer from the ring takes 9, so the scenario starts as soon as the
    // clear is accepted and its first read checks that it runs.
    if (base == BASE_CLEARING)
      command(CMD_CLEAR, accepted);
    model_phase = base == BASE_CLEARING ? 1 : 0;
    model_sequence = base == BASE_CLEARING ? "C" : "";
    model_discarded = status[4];
    ready_rises.delete();
    seen_ns.delete();
    seen_status.delete();
    ready = 1'b1;
  endtask

  function automatic int next_command(input int code);
    case (code)
      CMD_START: return CMD_SWEEP;
      CMD_SWEEP: return CMD_CLEAR;
      default: return CMD_START;
    endcase
  endfunction

  // Checks the window in ring edge order. A write after the ring reset is
  // accepted while none of its kind has been accepted since the reset, and
  // refused in the ring cycle after an accepted one and while a command
  // waits behind a long phase (waits). A snapshot write is refused before
  // H1 + 8. STATUS shows refused, busy and snap_busy clear until a write
  // after the reset sets them.
  task automatic window_check(input longint high, input bit waits);
    bit command_accepted;
    bit snapshot_accepted;
    bit refused;
    longint command_edge;
    longint snapshot_edge;
    command_accepted = 1'b0;
    snapshot_accepted = 1'b0;
    refused = 1'b0;
    command_edge = -10;
    snapshot_edge = -10;
    foreach (item_tag[n]) begin
      int tag;
      longint edge_number;
      bit after;
      flit_t result;
      tag = item_tag[n];
      edge_number = flit_edge[tag];
      after = edge_number >= high + RING_RETURN;
      result = flit_result[tag];
      if (flit_lost[tag])
        continue;
      case (item_kind[n])
        ITEM_COMMAND, ITEM_SNAPSHOT: begin
          bit is_command;
          int expected;
          string rule;
          is_command = item_kind[n] == ITEM_COMMAND;
          expected = item_ack[n];
          rule = "";
          if (after && expected == ACK_EITHER) begin
            if (!is_command && edge_number < high + SNAPSHOT_RETURN) begin
              expected = 0;
              rule = "a snapshot write before H1 + 8";
            end else if (is_command ? edge_number == command_edge + 1 : edge_number == snapshot_edge + 1) begin
              expected = 0;
              rule = is_command ? "a command write in the ring cycle after an accepted one"
                                : "a snapshot write while snap_busy is set";
            end else if (is_command ? !command_accepted : !snapshot_accepted) begin
              expected = 1;
              rule = "the first write of its kind after the ring reset";
            end else if (is_command && waits) begin
              expected = 0;
              rule = "a command write while an accepted one waits";
            end
          end
          if (expected != ACK_EITHER && result.ack !== 1'(expected))
            note_fault(flit_ns[tag], $sformatf("%s written at %s: ack %b, expected %0d%s",
                                               is_command ? {"command ", command_name(item_code[n])} : "snapshot",
                                               ring_label(edge_number), result.ack, expected,
                                               rule == "" ? "" : {" (", rule, ")"}));
          if (result.ack === 1'b1) begin
            if (is_command)
              model_apply(item_code[n]);
            if (after && is_command) begin
              command_accepted = 1'b1;
              command_edge = edge_number;
            end
            if (after && !is_command) begin
              snapshot_accepted = 1'b1;
              snapshot_edge = edge_number;
            end
          end else if (after) begin
            refused = 1'b1;
          end
        end
        ITEM_STATUS: begin
          logic [31:0] status;
          string problem;
          status = result.data;
          seen_ns.push_back(flit_ns[tag]);
          seen_status.push_back(status);
          problem = "";
          if (status[7])
            problem = "core_reset set";
          else if (!after && !status[6])
            problem = "refused clear before the ring reset took effect";
          else if (after && status[6] != refused)
            problem = refused ? "refused clear after a refused write" : "refused set after the ring reset";
          else if (after && status[5] && !command_accepted)
            problem = "busy set with no command written since the ring reset";
          else if (after && !status[5] && command_accepted && (edge_number == command_edge + 1 || waits))
            problem = "busy clear after an accepted command write";
          else if (after && status[9] && !snapshot_accepted)
            problem = "snap_busy set with no snapshot written since the ring reset";
          else if (after && !status[9] && snapshot_accepted && edge_number == snapshot_edge + 1)
            problem = "snap_busy clear after an accepted snapshot write";
          if (problem != "")
            note_fault(flit_ns[tag], $sformatf("STATUS read at %s shows %s, %s", ring_label(edge_number),
                                               status_text(status), problem));
        end
        default: ;
      endcase
    end
  endtask

  // the first read of the window shows the base state
  task automatic base_check(input int base);
    int tag;
    logic [31:0] status;
    tag = item_tag[0];
    status = flit_result[tag].data;
    if (item_kind[0] != ITEM_STATUS)
      bench_error("the window does not begin with a STATUS read");
    if ((status & (ST_PHASE | ST_HELD | ST_BUSY)) != (base == BASE_CLEARING ? 32'h1 : 32'h0))
      note_fault(flit_ns[tag], $sformatf("setup: STATUS read at %s shows %s, expected %s with nothing held or busy",
                                         ring_label(flit_edge[tag]), status_text(status),
                                         base == BASE_CLEARING ? "a clear" : "idle"));
  endtask

  // A ring reset of edges edges around command writes. pre is written at
  // L1 + pre_offset, and x is the first command after the reset.
  task automatic command_scenario(input int base, input int edges, input int pre,
                                  input int pre_offset, input int pattern, input int x);
    bit ready;
    bit waits;
    longint low;
    longint high;
    int y;
    int z;
    scenario_begin($sformatf("%s, ring reset of %0d edge%s, %s at L1 + %0d, %s at H1 + %0d",
                             base == BASE_CLEARING ? "clear running" : "idle", edges, edges > 1 ? "s" : "",
                             command_name(pre), pre_offset,
                             command_name(x), pattern == PATTERN_THREE ? 3 : pattern == PATTERN_LATE ? 5 : 6));
    preamble(base, ready);
    if (ready) begin
      waits = base == BASE_CLEARING || pre == CMD_CLEAR || pre == CMD_SWEEP;
      y = next_command(x);
      z = CMD_START;
      items_clear();
      @(ring_tick);
      low = ring_edge + 5;
      high = low + edges;
      mark_low = low;
      mark_high = high;
      for (longint edge_number = ring_edge + 2; edge_number < low; edge_number++)
        item_add(edge_number, ITEM_STATUS, 0, 0);
      for (int offset = 0; offset < 3; offset++)
        if (offset == pre_offset && pre != NO_COMMAND)
          item_add(low + offset, ITEM_COMMAND, pre, 1);
        else
          item_add(low + offset, ITEM_STATUS, 0, 0);
      case (pattern)
        PATTERN_THREE: begin
          item_add(high + 3, ITEM_COMMAND, x, ACK_EITHER);
          item_add(high + 4, ITEM_COMMAND, y, ACK_EITHER);
          item_add(high + 5, ITEM_COMMAND, z, ACK_EITHER);
          item_add(high + 6, ITEM_STATUS, 0, 0);
        end
        PATTERN_LATE: begin
          item_add(high + 3, ITEM_STATUS, 0, 0);
          item_add(high + 4, ITEM_STATUS, 0, 0);
          item_add(high + 5, ITEM_COMMAND, x, ACK_EITHER);
          item_add(high + 6, ITEM_COMMAND, y, ACK_EITHER);
          item_add(high + 7, ITEM_STATUS, 0, 0);
        end
        default: begin
          item_add(high + 3, ITEM_STATUS, 0, 0);
          item_add(high + 4, ITEM_STATUS, 0, 0);
          item_add(high + 5, ITEM_STATUS, 0, 0);
          item_add(high + 6, ITEM_COMMAND, x, ACK_EITHER);
          item_add(high + 7, ITEM_STATUS, 0, 0);
        end
      endcase
      ring_reset_at(low, edges);
      items_wait();
      base_check(base);
      window_check(high, waits);
      if (!faulty())
        observe("after the writes");
    end
    scenario_end(!faulty() ? $sformatf(", phases %s", model_sequence) : "");
    scenario_cleanup();
  endtask

  // Every ring register reads 0 from H1 + 3. Before the reset PASS_BASE,
  // COMMAND, refused and the copies hold other values; the reads start at
  // the register numbered first in the list below.
  task automatic register_scenario(input int edges, input int first);
    logic [31:0] status;
    logic [31:0] value;
    bit ack;
    bit matched;
    int clear_tag;
    int nop_tag;
    int snapshot_tag;
    int nonzero;
    longint low;
    longint high;
    int order [$];
    scenario_begin($sformatf("registers, ring reset of %0d edge%s, first read of %s", edges, edges > 1 ? "s" : "",
                             listed_name(first)));
    wait_idle(800, "setup");
    access(1'b1, 0, REG_PASS_BASE, 32'hCAFE_0000 | 32'(edges), ack, value);
    clear_tag = plan_command(next_free_edge(), CMD_CLEAR);
    nop_tag = plan_command(flit_edge[clear_tag] + 1, CMD_NOP);
    snapshot_tag = plan_snapshot(flit_edge[clear_tag] + 2);
    wait_back(snapshot_tag);
    if (flit_result[clear_tag].ack !== 1'b1 || flit_result[nop_tag].ack !== 1'b0 || flit_result[snapshot_tag].ack !== 1'b1)
      note_fault(flit_ns[snapshot_tag], $sformatf("setup: clear, nop and snapshot in consecutive ring cycles ack %b %b %b, expected 1 0 1",
                                                  flit_result[clear_tag].ack, flit_result[nop_tag].ack,
                                                  flit_result[snapshot_tag].ack));

    // the values that the reset must clear
    read_copies(copies);
    nonzero = 0;
    for (int index = 0; index < COPY_COUNT; index++) begin
      if (copies[index] !== reference[index])
        note_fault($realtime, $sformatf("setup: %s reads %0d, the snapshot before read %0d", copy_name(index),
                                        copies[index], reference[index]));
      nonzero += copies[index] != 0;
    end
    access(1'b0, 0, REG_PASS_BASE, 32'h0, ack, value);
    if (value == 0)
      note_fault($realtime, "setup: PASS_BASE reads 0 before the ring reset");
    access(1'b0, 0, REG_COMMAND, 32'h0, ack, value);
    if (value != CMD_CLEAR)
      note_fault($realtime, $sformatf("setup: COMMAND reads %0d before the ring reset", value));
    read_status(status);
    if (!status[6])
      note_fault($realtime, $sformatf("setup: STATUS reads %s before the ring reset", status_text(status)));

    if (!faulty()) begin
      items_clear();
      @(ring_tick);
      low = ring_edge + 3;
      high = low + edges;
      mark_low = low;
      mark_high = high;
      for (int index = 0; index < LISTED_COUNT; index++)
        order.push_back((first + index) % LISTED_COUNT);
      foreach (order[n])
        item_add(high + RING_RETURN + n, ITEM_REGISTER, order[n], 0);
      ring_reset_at(low, edges);
      items_wait();
      foreach (item_tag[n]) begin
        int tag;
        string name;
        logic [31:0] expected_mask;
        tag = item_tag[n];
        name = listed_name(order[n]);
        value = flit_result[tag].data;
        expected_mask = order[n] == 0 ? ST_BUSY | ST_REFUSED | ST_SNAP_BUSY | ST_CORE_RESET : 32'hFFFF_FFFF;
        if (flit_lost[tag])
          continue;
        if (flit_result[tag].ack !== 1'b1)
          note_fault(flit_ns[tag], $sformatf("read of %s at %s not acknowledged", name, ring_label(flit_edge[tag])));
        else if ((value & expected_mask) != 0)
          note_fault(flit_ns[tag], $sformatf("%s reads %s at %s after the ring reset, expected 0", name,
                                             order[n] == 0 ? status_text(value) : $sformatf("%0d", value),
                                             ring_label(flit_edge[tag])));
      end
    end
    wait_idle(800, "after the clear");
    scenario_end($sformatf(", %0d of %0d copies nonzero before the reset", nonzero, COPY_COUNT));
    model_phase = 0;
    scenario_cleanup();
  endtask

  // A ring reset around snapshot writes; afterwards the copies hold the
  // counts again, copied by the snapshot written after the reset.
  int partition_zero = 0;

  task automatic snapshot_scenario(input int edges, input int pre_offset, input int pattern);
    bit ready;
    longint low;
    longint high;
    int accepted_tag;
    logic [31:0] status;
    bit matched;
    partition_zero = 0;
    scenario_begin($sformatf("snapshot at L1 + %0d, ring reset of %0d edge%s, snapshots at H1 + %0d and H1 + %0d",
                             pre_offset, edges, edges > 1 ? "s" : "", pattern == PATTERN_SNAPSHOT_PAIR ? 3 : 6,
                             pattern == PATTERN_SNAPSHOT_PAIR ? 4 : 7));
    preamble(BASE_IDLE, ready);
    if (ready) begin
      items_clear();
      @(ring_tick);
      low = ring_edge + 5;
      high = low + edges;
      mark_low = low;
      mark_high = high;
      for (longint edge_number = ring_edge + 2; edge_number < low; edge_number++)
        item_add(edge_number, ITEM_STATUS, 0, 0);
      for (int offset = 0; offset < 3; offset++)
        if (offset == pre_offset)
          item_add(low + offset, ITEM_SNAPSHOT, 0, 1);
        else
          item_add(low + offset, ITEM_STATUS, 0, 0);
      if (pattern == PATTERN_SNAPSHOT_PAIR) begin
        item_add(high + 3, ITEM_SNAPSHOT, 0, ACK_EITHER);
        item_add(high + 4, ITEM_SNAPSHOT, 0, ACK_EITHER);
        item_add(high + 5, ITEM_STATUS, 0, 0);
      end else begin
        item_add(high + 3, ITEM_STATUS, 0, 0);
        item_add(high + 4, ITEM_STATUS, 0, 0);
        item_add(high + 5, ITEM_STATUS, 0, 0);
        item_add(high + 6, ITEM_SNAPSHOT, 0, ACK_EITHER);
        item_add(high + 7, ITEM_SNAPSHOT, 0, ACK_EITHER);
        item_add(high + 8, ITEM_STATUS, 0, 0);
      end
      ring_reset_at(low, edges);
      items_wait();
      model_phase = 0;
      window_check(high, 1'b0);

      // The top node's copies are readable once the accepted snapshot has
      // left the ring. The partitions further on may still be in their ring
      // reset when it reaches the core, so all copies are checked only after
      // a snapshot written once the reset has passed every node.
      accepted_tag = item_tag[item_tag.size() - 3];
      if (!faulty() && flit_result[accepted_tag].ack === 1'b1) begin
        read_copies(copies);
        for (int index = 0; index < 3; index++)
          if (copies[index] !== reference[index]) begin
            note_fault($realtime, $sformatf("%s reads %0d after the snapshot written at %s, the counters hold %0d",
                                            copy_name(index), copies[index], ring_label(flit_edge[accepted_tag]),
                                            reference[index]));
            break;
          end
        partition_zero = 0;
        for (int index = 3; index < COPY_COUNT; index++)
          partition_zero += copies[index] != reference[index];
      end
      if (!faulty()) begin
        poll(ST_SNAP_BUSY, 0, 40, status, matched);
        snapshot_copies("second snapshot after the reset", copies);
        for (int index = 0; index < COPY_COUNT; index++)
          if (copies[index] !== reference[index]) begin
            note_fault($realtime, $sformatf("%s reads %0d after a second snapshot after the reset, the counters hold %0d",
                                            copy_name(index), copies[index], reference[index]));
            break;
          end
      end
      poll(ST_SNAP_BUSY | ST_BUSY, 0, 40, status, matched);
      if (!matched)
        note_fault($realtime, $sformatf("STATUS still reads %s 40 reads after the writes", status_text(status)));
    end
    scenario_end(partition_zero > 0 ? $sformatf(", %0d partition copies not loaded by the first snapshot", partition_zero) : "");
    scenario_cleanup();
  endtask

  // A command waits in the top node behind one held by the core when a
  // second ring reset comes. It is still carried out, busy reads 0 after
  // that reset, and command writes are refused until it has gone to the core.
  task automatic second_reset_scenario(input int first_edges, input int second_edges);
    bit ready;
    longint low;
    longint high;
    longint second_low;
    longint second_high;
    bit accepted;
    int second_tags [$];
    int second_codes [$];
    scenario_begin($sformatf("start held behind a clear, sweep written after a ring reset of %0d edge%s, then a second of %0d",
                             first_edges, first_edges > 1 ? "s" : "", second_edges));
    preamble(BASE_CLEARING, ready);
    if (ready) begin
      items_clear();
      @(ring_tick);
      low = ring_edge + 3;
      high = low + first_edges;
      second_low = high + 5;
      second_high = second_low + second_edges;
      mark_low = low;
      mark_high = high;
      item_add(low - 1, ITEM_STATUS, 0, 0);
      item_add(low + 1, ITEM_COMMAND, CMD_START, 1);
      item_add(high + 3, ITEM_COMMAND, CMD_SWEEP, 1);
      item_add(high + 4, ITEM_STATUS, 0, 0);
      for (int offset = 3; offset <= 7; offset++) begin
        second_codes.push_back(offset % 2 == 0 ? (offset == 4 ? CMD_CLEAR : CMD_START) : -1);
        if (offset % 2 == 0)
          second_tags.push_back(plan_command(second_high + offset, second_codes[$]));
        else
          second_tags.push_back(plan_status(second_high + offset));
      end
      ring_reset_at(low, first_edges);
      ring_reset_at(second_low, second_edges);
      items_wait();
      base_check(BASE_CLEARING);
      window_check(high, 1'b1);

      mark_low = second_low;
      mark_high = second_high;
      foreach (second_tags[n])
        wait_back(second_tags[n]);
      foreach (second_tags[n]) begin
        int tag;
        flit_t result;
        tag = second_tags[n];
        result = flit_result[tag];
        if (flit_lost[tag])
          continue;
        if (second_codes[n] >= 0 && result.ack !== 1'b0) begin
          note_fault(flit_ns[tag], $sformatf("command %s written at %s: ack %b, expected 0 (the sweep written before the second reset still waits)",
                                             command_name(second_codes[n]), ring_label(flit_edge[tag]), result.ack));
          model_apply(second_codes[n]);
        end
        if (second_codes[n] < 0) begin
          seen_ns.push_back(flit_ns[tag]);
          seen_status.push_back(result.data);
          if ((result.data & (ST_BUSY | ST_SNAP_BUSY | ST_CORE_RESET)) != 0 || result.data[6] != (n > 0))
            note_fault(flit_ns[tag], $sformatf("STATUS read at %s shows %s, expected busy and snap_busy clear and refused %s",
                                               ring_label(flit_edge[tag]), status_text(result.data),
                                               n > 0 ? "set" : "clear"));
        end
      end
      if (!faulty())
        observe("after the second reset");
      if (!faulty()) begin
        logic [31:0] unused;
        access(1'b1, 0, REG_COMMAND, CMD_NOP, accepted, unused);
        if (!accepted)
          note_fault($realtime, "a nop written after the waiting sweep had run was refused");
      end
    end
    scenario_end(!faulty() ? $sformatf(", phases %s", model_sequence) : "");
    scenario_cleanup();
  endtask

  function automatic int last_letter_command(input int base, input int pre, input int choice);
    string letter;
    letter = base == BASE_CLEARING ? "C" : "";
    if (pre == CMD_CLEAR)
      letter = "C";
    else if (pre == CMD_START)
      letter = "E";
    else if (pre == CMD_SWEEP)
      letter = "S";
    // no phase may follow itself, or the two would read as one
    if (letter == "C")
      return choice % 2 == 0 ? CMD_START : CMD_SWEEP;
    if (letter == "E")
      return CMD_SWEEP;
    if (letter == "S")
      return choice % 2 == 0 ? CMD_CLEAR : CMD_START;
    return choice % 3 == 0 ? CMD_START : choice % 3 == 1 ? CMD_CLEAR : CMD_SWEEP;
  endfunction

  task automatic test_ring_reset();
    int edges_list [5] = '{1, 2, 3, 4, 6};
    int registers [6] = '{0, 1, 2, 3, 6, LISTED_COUNT - 1};
    int choice;
    power_on();
    prime();

    command_scenario(BASE_CLEARING, 2, CMD_NOP, 1, PATTERN_THREE, CMD_START);
    command_scenario(BASE_CLEARING, 1, CMD_NOP, 2, PATTERN_THREE, CMD_START);
    command_scenario(BASE_IDLE, 1, CMD_NOP, 1, PATTERN_LATE, CMD_START);
    snapshot_scenario(1, 1, PATTERN_SNAPSHOT_LATE);
    snapshot_scenario(3, 2, PATTERN_SNAPSHOT_LATE);
    snapshot_scenario(1, 1, PATTERN_SNAPSHOT_PAIR);

    foreach (edges_list[e])
      foreach (registers[r])
        register_scenario(edges_list[e], registers[r]);

    choice = 0;
    for (int base = BASE_IDLE; base <= BASE_CLEARING; base++)
      foreach (edges_list[e])
        for (int pre = NO_COMMAND; pre <= CMD_SWEEP; pre++)
          for (int offset = 0; offset < 3; offset++) begin
            // the third low edge may lose its command, so it is written there only when H1 is earlier
            if (offset == 2 && edges_list[e] > 2)
              continue;
            if (pre == NO_COMMAND && offset > 0)
              continue;
            if (base == BASE_CLEARING && pre == CMD_CLEAR)
              continue;
            for (int pattern = PATTERN_THREE; pattern <= PATTERN_LAST; pattern++) begin
              command_scenario(base, edges_list[e], pre, offset, pattern,
                               last_letter_command(base, pre, choice));
              choice++;
            end
          end

    for (int edges = 1; edges <= 3; edges++)
      for (int offset = 0; offset < 3; offset++)
        for (int pattern = PATTERN_SNAPSHOT_PAIR; pattern <= PATTERN_SNAPSHOT_LATE; pattern++)
          snapshot_scenario(edges, offset, pattern);
    for (int offset = 0; offset < 2; offset++)
      snapshot_scenario(5, offset, PATTERN_SNAPSHOT_PAIR);

    for (int first = 1; first <= 2; first++)
      for (int second = 1; second <= 3; second++)
        second_reset_scenario(first, second);
    verdict(200);
  endtask

  // reads of STATUS at every ring edge of a window, with their results checked afterwards

  int window_tags [$];

  task automatic window_plan(input longint first, input int count);
    longint edge_number;
    window_tags.delete();
    edge_number = first;
    for (int n = 0; n < count; n++) begin
      while (plan.exists(edge_number))
        edge_number++;
      window_tags.push_back(plan_status(edge_number));
      edge_number++;
    end
  endtask

  task automatic window_wait();
    foreach (window_tags[n])
      wait_back(window_tags[n]);
  endtask

  // the first read after the reset that shows core_reset clear, or -1
  function automatic int window_release();
    bit shown;
    shown = 1'b0;
    foreach (window_tags[n]) begin
      logic [31:0] status;
      status = flit_result[window_tags[n]].data;
      if (status[7] === 1'b1)
        shown = 1'b1;
      else if (shown)
        return n;
    end
    return -1;
  endfunction

  // STATUS.core_reset against its bounds: shown by the first read after the
  // set bound at the latest, in one run of reads, and clear after the clear bound
  task automatic check_core_reset_flag(input real fall_ns);
    real set_ns;
    real clear_ns;
    int first_set;
    int release_index;
    int shown;
    bit after_set_bound;
    set_ns = low_ns + SET_CLK_CYCLES * period_ns + SET_RING_CYCLES * RING_PERIOD_NS;
    clear_ns = clear_bound_ns();
    first_set = -1;
    shown = 0;
    after_set_bound = 1'b0;
    release_index = window_release();
    foreach (window_tags[n]) begin
      int tag;
      logic [31:0] status;
      tag = window_tags[n];
      status = flit_result[tag].data;
      if (status[7] === 1'b1 && first_set < 0)
        first_set = n;
      if (status[7] === 1'b1)
        shown++;
      if (flit_ns[tag] < fall_ns && status[7] !== 1'b0)
        note_fault(flit_ns[tag], $sformatf("STATUS read at %s, before rst_n fell, shows %s", read_label(tag),
                                           status_text(status)));
      if (flit_ns[tag] > set_ns && !after_set_bound) begin
        after_set_bound = 1'b1;
        if (first_set < 0)
          note_fault(flit_ns[tag], $sformatf("STATUS read at %s, the first after L + %0d clk + %0d ring cycles, shows %s, and no read before it showed core_reset",
                                             read_label(tag), SET_CLK_CYCLES, SET_RING_CYCLES, status_text(status)));
      end
      if (flit_ns[tag] > clear_ns && status[7] !== 1'b0)
        note_fault(flit_ns[tag], $sformatf("STATUS read at %s, after H + %0d clk + %0d ring cycles, shows %s",
                                           read_label(tag), CLEAR_CLK_CYCLES, CLEAR_RING_CYCLES,
                                           status_text(status)));
      if (release_index >= 0 && n > release_index && status[7] !== 1'b0)
        note_fault(flit_ns[tag], $sformatf("STATUS read at %s shows core_reset again: %s", read_label(tag),
                                           status_text(status)));
    end
    if (!after_set_bound || flit_ns[window_tags[$]] <= clear_ns)
      bench_error("the read window does not reach past both bounds");
    if (first_set >= 0 && shown < SHOWN_READS)
      note_fault(flit_ns[window_tags[first_set]], $sformatf("only %0d STATUS read shows core_reset, where every reset shows it for %0d ring cycles",
                                                          shown, SHOWN_READS));
  endtask

  // the later of the bound from H and the bound from L
  function automatic real clear_bound_ns();
    real from_high;
    real from_low;
    from_high = high_ns + CLEAR_CLK_CYCLES * period_ns + CLEAR_RING_CYCLES * RING_PERIOD_NS;
    from_low = low_ns + CLEAR_LOW_CLK_CYCLES * period_ns + CLEAR_LOW_RING_CYCLES * RING_PERIOD_NS;
    return from_high > from_low ? from_high : from_low;
  endfunction

  function automatic bit flag_shown();
    foreach (window_tags[n])
      if (flit_result[window_tags[n]].data[7] === 1'b1)
        return 1'b1;
    return 1'b0;
  endfunction

  // busy and snap_busy clear, and the core idle and done, from the first read that shows core_reset clear
  task automatic check_after_release(input string what);
    int from;
    real clear_ns;
    clear_ns = clear_bound_ns();
    from = window_release();
    if (from < 0)
      foreach (window_tags[n])
        if (from < 0 && flit_ns[window_tags[n]] > clear_ns)
          from = n;
    for (int n = from; n >= 0 && n < window_tags.size(); n++) begin
      int tag;
      logic [31:0] status;
      tag = window_tags[n];
      status = flit_result[tag].data;
      if ((status & (ST_IDLE_MASK | ST_DISCARDED | ST_DROPPED)) != ST_DONE) begin
        note_fault(flit_ns[tag], $sformatf("STATUS read at %s, after the reset, shows %s, expected idle and done with busy and snap_busy clear",
                                           read_label(tag), status_text(status)));
        break;
      end
    end
  endtask

  function automatic void check_quiet(input string what);
    if (quiet_edge >= 0)
      note_fault(quiet_ns, $sformatf("in_ready reads %h at %s", quiet_value, clk_label(quiet_edge)));
  endfunction

  // the last clk edge at or before a time, and the time of a clk edge after it
  function automatic real clk_edge_time(input real reference_ns, input int ahead);
    real last;
    last = clk_edge_ns;
    while (last + period_ns <= reference_ns + 1e-6)
      last += period_ns;
    return last + ahead * period_ns;
  endfunction

  // a start taken by the top node after rst_n falls is lost

  int lost_in_scope = 0;
  int lost_out_of_scope = 0;

  task automatic lost_start_point(input int edges, input int ahead_of_start);
    longint ring_a;
    real a_ns;
    real l_ns;
    real fall_ns;
    int k;
    int start_tag;
    int before_tags [$];
    bit in_scope;
    string what;
    what = $sformatf("rst_n low %0d clk edge%s, L %0d clk edges before the start", edges, edges > 1 ? "s" : "",
                     ahead_of_start);
    scenario_begin(what);
    wait_idle(200, "setup");
    #(random_fraction(0.0, RING_PERIOD_NS));
    @(ring_tick);
    ring_a = ring_edge + 4;
    a_ns = ring_edge_ns + 4 * RING_PERIOD_NS;
    mark_low = -1;
    mark_high = -1;

    // L is the last clk edge before edge A, or one that many edges earlier
    k = 0;
    while (clk_edge_time($realtime, k + 1) < a_ns)
      k++;
    l_ns = clk_edge_time($realtime, k - ahead_of_start);
    fall_ns = l_ns - period_ns * random_fraction(0.15, 0.85);

    before_tags.delete();
    before_tags.push_back(plan_status(ring_a - 2));
    before_tags.push_back(plan_status(ring_a - 1));
    start_tag = plan_command(ring_a, CMD_START);
    window_plan(ring_a + 1, 70);

    quiet_from = -1;
    quiet_edge = -1;
    fork
      core_reset_pulse(fall_ns, edges);
    join_none
    @(clk_tick);
    while (rst_n)
      @(clk_tick);
    quiet_from = low_edge + QUIET_EDGES;
    wait_back(start_tag);
    window_wait();
    repeat (40) @(clk_tick);
    quiet_from = -1;

    if ((low_ns - l_ns) > 1e-3 || (l_ns - low_ns) > 1e-3)
      bench_error($sformatf("rst_n first sampled low at %0.3f ns, placed at %0.3f ns", low_ns, l_ns));

    in_scope = flit_result[start_tag].ack === 1'b1;
    foreach (before_tags[n])
      if (flit_result[before_tags[n]].data[7] !== 1'b0)
        in_scope = 1'b0;
    if (!in_scope) begin
      lost_out_of_scope++;
      $display("%s: out of scope, start ack %b", what, flit_result[start_tag].ack);
      scenario_fault = "";
      write_refused_clear();
      return;
    end
    lost_in_scope++;
    check_quiet(what);
    check_after_release(what);
    scenario_end($sformatf(", start at ring edge %0d, %0.2f clk cycles after L", ring_a, (a_ns - low_ns) / period_ns));
    if (faulty())
      core_recover();
  endtask

  task automatic write_refused_clear();
    bit ack;
    logic [31:0] unused;
    access(1'b1, 0, REG_STATUS, ST_REFUSED, ack, unused);
  endtask

  task automatic test_lost_command();
    power_on();
    // two passes, each point at another phase of clk against ring_clk
    for (int pass = 0; pass < 2; pass++)
      for (int edges = 1; edges <= 25; edges++)
        for (int ahead = 0; ahead <= 10; ahead++)
          lost_start_point(edges, ahead);
    $display("%0d points in scope, %0d out of scope (start refused or core_reset seen before it)", lost_in_scope,
             lost_out_of_scope);
    verdict(400);
  endtask

  // STATUS read at every ring edge around a short core reset

  // rst_n falls within the ring cycle after read lead + 1 of the window
  task automatic reset_window(input int edges, input int reads, input int lead, output real fall_ns);
    #(random_fraction(0.0, RING_PERIOD_NS));
    @(ring_tick);
    window_plan(ring_edge + 2, reads);
    fall_ns = ring_edge_ns + (lead + 2) * RING_PERIOD_NS + random_fraction(0.01, RING_PERIOD_NS - 0.01);
    quiet_from = -1;
    quiet_edge = -1;
    fork
      core_reset_pulse(fall_ns, edges);
    join_none
    @(clk_tick);
    while (rst_n)
      @(clk_tick);
    quiet_from = low_edge + QUIET_EDGES;
    window_wait();
    quiet_from = -1;
  endtask

  function automatic string flag_span();
    int first;
    int last;
    first = -1;
    last = -1;
    foreach (window_tags[n])
      if (flit_result[window_tags[n]].data[7] === 1'b1) begin
        if (first < 0)
          first = n;
        last = n;
      end
    if (first < 0)
      return "core_reset never read";
    return $sformatf("core_reset read from %s to %s", read_label(window_tags[first]), read_label(window_tags[last]));
  endfunction

  task automatic test_short_core_reset();
    int lengths [3] = '{1, 2, 4};
    int missed [3] = '{0, 0, 0};
    power_on();
    foreach (lengths[n])
      for (int index = 0; index < 20; index++) begin
        real fall_ns;
        string what;
        what = $sformatf("rst_n low %0d clk edge%s, reset %0d", lengths[n], lengths[n] > 1 ? "s" : "", index);
        scenario_begin(what);
        wait_idle(200, "setup");
        reset_window(lengths[n], 32, 2, fall_ns);
        check_core_reset_flag(fall_ns);
        check_after_release(what);
        check_quiet(what);
        if (!flag_shown())
          missed[n]++;
        scenario_end({", ", flag_span()});
        if (faulty())
          core_recover();
      end
    $display("resets that no read showed: %0d of 20 at 1 edge, %0d of 20 at 2, %0d of 20 at 4", missed[0],
             missed[1], missed[2]);
    verdict(60);
  endtask

  // the core fields read idle and done in every read that shows core_reset
  localparam int STATE_EXPAND = 0;
  localparam int STATE_EXPAND_MARKED = 1;
  localparam int STATE_CLEAR_HELD = 2;

  int start_tag = -1;

  task automatic core_state(input int state, output logic [31:0] mask, output logic [31:0] value);
    bit accepted;
    logic [31:0] status;
    bit matched;
    bit ack;
    logic [31:0] unused;
    case (state)
      STATE_EXPAND: begin
        command(CMD_START, accepted);
        mask = ST_PHASE | ST_HELD | ST_BUSY;
        value = 32'h2;
      end
      STATE_EXPAND_MARKED: begin
        command(CMD_START, accepted);
        poll(ST_PHASE | ST_BUSY, 32'h2, 40, status, matched);
        lane_ids[0].push_back(window_base + PASS + 32'h100);
        lanes_on = 1'b1;
        while (!lanes_empty())
          @(clk_tick);
        lanes_on = 1'b0;
        command(CMD_START, accepted);
        mask = ST_PHASE | ST_HELD | ST_DISCARDED | ST_DROPPED | ST_BUSY;
        value = 32'h2 | ST_DISCARDED | ST_DROPPED;
      end
      default: begin
        // the ring takes 9 ring cycles to answer, so the start is written
        // without waiting and the reads before the reset show it held
        command(CMD_CLEAR, accepted);
        start_tag = plan_command(next_free_edge() + 2, CMD_START);
        mask = ST_PHASE | ST_HELD;
        value = 32'h1 | ST_HELD;
        return;
      end
    endcase
    poll(mask, value, 40, status, matched);
    if (!matched)
      note_fault($realtime, $sformatf("setup: STATUS reads %s", status_text(status)));
  endtask

  task automatic test_core_fields();
    int lengths [2] = '{2, 30};
    string names [3] = '{"expand", "expand with dropped and discarded", "clear with a start held"};
    power_on();
    for (int state = STATE_EXPAND; state <= STATE_CLEAR_HELD; state++)
      foreach (lengths[n])
        for (int index = 0; index < 3; index++) begin
          real fall_ns;
          logic [31:0] mask;
          logic [31:0] value;
          int shown;
          string what;
          what = $sformatf("%s, rst_n low %0d clk edges, reset %0d", names[state], lengths[n], index);
          scenario_begin(what);
          wait_idle(200, "setup");
          start_tag = -1;
          core_state(state, mask, value);
          if (!faulty()) begin
            reset_window(lengths[n], 48, 10, fall_ns);
            if (start_tag >= 0 && flit_result[start_tag].ack !== 1'b1)
              note_fault(flit_ns[start_tag], $sformatf("setup: start written at %s during the clear was refused",
                                                       read_label(start_tag)));
            shown = 0;
            foreach (window_tags[t]) begin
              int tag;
              logic [31:0] status;
              tag = window_tags[t];
              status = flit_result[tag].data;
              if (flit_ns[tag] < fall_ns && t + 1 < window_tags.size() && flit_ns[window_tags[t + 1]] > fall_ns
                  && (status & mask) != value)
                note_fault(flit_ns[tag], $sformatf("setup: STATUS read at %s, the last before the reset, shows %s",
                                                   read_label(tag), status_text(status)));
              if (status[7] === 1'b1) begin
                shown++;
                if ((status & ST_CORE_FIELDS) != ST_DONE)
                  note_fault(flit_ns[tag], $sformatf("STATUS read at %s shows %s, core fields not idle and done",
                                                     read_label(tag), status_text(status)));
              end
            end
            if (shown == 0)
              note_fault(flit_ns[window_tags[$]], "no STATUS read shows core_reset");
            check_after_release(what);
            check_quiet(what);
            scenario_end($sformatf(", core_reset in %0d reads", shown));
          end else begin
            scenario_end("");
          end
          if (faulty())
            core_recover();
        end
    verdict(18);
  endtask

  // a core reset of one clk edge clears every counter

  task automatic test_counter_reset();
    power_on();
    for (int index = 0; index < 6; index++) begin
      logic [31:0] base;
      logic [31:0] status;
      bit accepted;
      bit ack;
      bit matched;
      logic [31:0] unused;
      int delay;
      int nonzero;
      real fall_ns;
      string what;
      delay = 100 + random_below(151);
      what = $sformatf("one-edge core reset %0d clk cycles into expand, run %0d", delay, index);
      scenario_begin(what);
      base = 32'h0400_0000 * (index + 1);
      access(1'b1, 0, REG_PASS_BASE, base, ack, unused);
      command(CMD_CLEAR, accepted);
      window_base = base;
      wait_idle(400, "clear");
      command(CMD_START, accepted);
      poll(ST_PHASE, 2, 40, status, matched);
      lanes_load(3000);
      first_take_edge = -1;
      lanes_on = 1'b1;
      while (first_take_edge < 0)
        @(clk_tick);

      // copies of the level so far, which the next snapshot must replace
      repeat (5) @(clk_tick);
      access(1'b1, 0, REG_SNAPSHOT, 32'h1, ack, unused);
      if (clk_edge >= first_take_edge + delay)
        bench_error("the snapshot before the reset took too long");
      while (clk_edge < first_take_edge + delay)
        @(clk_tick);

      fall_ns = clk_edge_time($realtime, 1) - period_ns * random_fraction(0.15, 0.85);
      quiet_edge = -1;
      quiet_from = -1;
      fork
        core_reset_pulse(fall_ns, 1);
      join_none
      @(clk_tick);
      while (rst_n)
        @(clk_tick);
      quiet_from = low_edge + QUIET_EDGES;
      while (clk_edge < low_edge + QUIET_EDGES)
        @(clk_tick);
      lanes_clear();
      poll(ST_CORE_RESET | ST_IDLE_MASK, ST_DONE, 200, status, matched);
      if (!matched)
        note_fault($realtime, $sformatf("STATUS still reads %s after the reset", status_text(status)));

      read_copies(copies);
      nonzero = 0;
      for (int n = 0; n < COPY_COUNT; n++)
        nonzero += copies[n] != 0;
      if (nonzero == 0 || copies[0] == 0)
        bench_error("the snapshot in expand copied no counts");

      snapshot_copies("after the reset", copies);
      for (int n = 0; n < COPY_COUNT; n++)
        if (copies[n] !== 0) begin
          note_fault($realtime, $sformatf("%s reads %0d in the snapshot after the reset at L = clk edge %0d, expected 0 (top copies %0d %0d %0d, sub-bank sums of counters 0 to 3: %0d %0d %0d %0d)",
                                          copy_name(n), copies[n], low_edge, copies[0], copies[1], copies[2],
                                          counter_sum(copies, 0), counter_sum(copies, 1), counter_sum(copies, 2),
                                          counter_sum(copies, 3)));
          break;
        end
      check_quiet(what);
      quiet_from = -1;

      // the next level counts from the reset
      counts_clear();
      run_level(base + 32'h0010_0000, 400, "level after the reset");
      snapshot_copies("level after the reset", copies);
      check_counts(copies, "level after the reset");
      scenario_end($sformatf(", %0d copies nonzero before, %0d IDs taken before the reset", nonzero, copies[0]));
      if (faulty()) begin
        power_on();
      end
    end
    verdict(6);
  endtask

  // a clear written after a ring reset while the core holds a command

  localparam int HOLD_SWEEP_IN_CLEAR = 0;
  localparam int HOLD_CLEAR_IN_SWEEP = 1;

  logic [31:0] inside_ids [$];
  logic [31:0] mixed_ids [$];
  int expected_ids [logic [31:0]];
  logic [31:0] bases_used [$];

  function automatic bit in_window(input logic [31:0] vertex, input logic [31:0] base);
    return vertex - base < PASS;
  endfunction

  // IDs inside the window at base, then a mix over every window
  task automatic level_ids(input logic [31:0] base, input logic [31:0] others [$]);
    inside_ids.delete();
    mixed_ids.delete();
    expected_ids.delete();
    inside_ids.push_back(base);
    inside_ids.push_back(base + PASS - 1);
    for (int n = 0; n < 62; n++)
      inside_ids.push_back(base + random32() % PASS);
    inside_ids.push_back(inside_ids[5]);

    // a window may overlap the one at base, so each is drawn from until it
    // has given eight IDs outside
    foreach (others[o]) begin
      int outside;
      int draws;
      outside = 0;
      draws = 0;
      while (outside < 8) begin
        logic [31:0] vertex;
        vertex = others[o] + random32() % PASS;
        mixed_ids.push_back(vertex);
        outside += !in_window(vertex, base);
        if (++draws > 200)
          bench_error($sformatf("the window at %h gives no IDs outside the one at %h", others[o], base));
      end
    end
    mixed_ids.push_back(base - 1);
    mixed_ids.push_back(base + PASS);
    for (int n = 0; n < 24; n++)
      mixed_ids.push_back(base + random32() % PASS);
    for (int n = mixed_ids.size() - 1; n > 0; n--) begin
      int other;
      logic [31:0] kept;
      other = random_below(n + 1);
      kept = mixed_ids[n];
      mixed_ids[n] = mixed_ids[other];
      mixed_ids[other] = kept;
    end

    foreach (inside_ids[n])
      expected_ids[inside_ids[n]] = 1;
    foreach (mixed_ids[n])
      if (in_window(mixed_ids[n], base))
        expected_ids[mixed_ids[n]] = 1;
  endtask

  task automatic lanes_run(input string what);
    longint limit;
    int count;
    count = 0;
    for (int lane = 0; lane < LANES_IN; lane++)
      count += lane_ids[lane].size();
    lanes_on = 1'b1;
    limit = clk_edge + 200 + 8 * count;
    while (!lanes_empty() && clk_edge < limit)
      @(clk_tick);
    if (!lanes_empty())
      note_fault($realtime, $sformatf("%s: the west lanes still hold IDs", what));
    lanes_clear();
  endtask

  task automatic lanes_push(input logic [31:0] ids [$], input string what);
    foreach (ids[n])
      lane_ids[n % LANES_IN].push_back(ids[n]);
    lanes_run(what);
  endtask

  function automatic int count_outside(input logic [31:0] ids [$], input logic [31:0] base);
    int outside;
    outside = 0;
    foreach (ids[n])
      outside += !in_window(ids[n], base);
    return outside;
  endfunction

  // The ring reset comes while the core holds a sweep behind a clear, or a
  // clear behind a sweep, so the clear written after it waits in the top
  // node. The level after it must see the window at base alone.
  task automatic pending_base_scenario(input int setup, input int edges, input logic [31:0] base, input bit decoy);
    logic [31:0] previous;
    logic [31:0] held_base;
    logic [31:0] decoy_base;
    logic [31:0] others [$];
    logic [31:0] earlier [COPY_COUNT];
    logic [31:0] status;
    logic [31:0] unused;
    bit ack;
    bit accepted;
    bit matched;
    longint first;
    longint low;
    longint high;
    longint written;
    int first_tag;
    int held_tag;
    int read_tag;
    int base_tag;
    int clear_tag;
    int decoy_tag;
    int waited_tag;
    int drops;
    int missing;
    int extra;
    string held_name;
    string first_wrong;

    previous = base + 32'h0240_0000;
    held_base = setup == HOLD_CLEAR_IN_SWEEP ? base - 32'h0130_0000 : previous;
    decoy_base = base + 32'h0510_0000;
    held_name = setup == HOLD_CLEAR_IN_SWEEP ? "clear" : "sweep";
    scenario_begin($sformatf("%s held behind a %s, ring reset of %0d edge%s, clear at base %h after it%s", held_name,
                             setup == HOLD_CLEAR_IN_SWEEP ? "sweep" : "clear", edges, edges > 1 ? "s" : "", base,
                             decoy ? $sformatf(", PASS_BASE %h behind the clear", decoy_base) : ""));
    if (base == 0 || base inside {bases_used})
      bench_error($sformatf("base %h is 0 or used before", base));
    bases_used.push_back(base);
    bases_used.push_back(previous);
    bases_used.push_back(held_base);
    bases_used.push_back(decoy_base);
    others.push_back(32'h0);
    others.push_back(previous);
    if (held_base != previous)
      others.push_back(held_base);
    if (decoy)
      others.push_back(decoy_base);
    wait_idle(800, "setup");

    // core phase with a command held
    access(1'b1, 0, REG_PASS_BASE, previous, ack, unused);
    if (setup == HOLD_CLEAR_IN_SWEEP) begin
      command(CMD_CLEAR, accepted);
      window_base = previous;
      wait_idle(400, "setup clear");
      command(CMD_START, accepted);
      poll(ST_PHASE, 2, 40, status, matched);
      lanes_load(480);
      lanes_run("setup level");
      access(1'b1, 0, REG_PASS_BASE, held_base, ack, unused);
    end
    @(ring_tick);
    first = ring_edge + 2;
    first_tag = plan_command(first, setup == HOLD_CLEAR_IN_SWEEP ? CMD_SWEEP : CMD_CLEAR);
    held_tag = plan_command(first + 6, setup == HOLD_CLEAR_IN_SWEEP ? CMD_CLEAR : CMD_SWEEP);

    // ring reset, PASS_BASE, the waiting clear
    low = first + 8;
    high = low + edges;
    mark_low = low;
    mark_high = high;
    written = high + RING_RETURN + 2;
    read_tag = plan_access(high + RING_RETURN, 1'b0, 0, REG_PASS_BASE, 32'hFFFF_FFFF);
    base_tag = plan_access(written - 1, 1'b1, 0, REG_PASS_BASE, base);
    clear_tag = plan_command(written, CMD_CLEAR);
    decoy_tag = decoy ? plan_access(written + 1, 1'b1, 0, REG_PASS_BASE, decoy_base) : -1;
    window_plan(written + 2, 8);
    ring_reset_at(low, edges);
    window_wait();

    if (flit_result[first_tag].ack !== 1'b1 || flit_result[held_tag].ack !== 1'b1)
      note_fault(flit_ns[held_tag], $sformatf("setup: commands written at %s and %s ack %b and %b, expected both accepted",
                                              ring_label(first), ring_label(first + 6), flit_result[first_tag].ack,
                                              flit_result[held_tag].ack));
    if (flit_result[read_tag].ack !== 1'b1 || flit_result[read_tag].data !== 32'h0)
      note_fault(flit_ns[read_tag], $sformatf("PASS_BASE read at %s: ack %b, %h, expected 0 after the ring reset",
                                              ring_label(high + RING_RETURN), flit_result[read_tag].ack,
                                              flit_result[read_tag].data));
    if (flit_result[base_tag].ack !== 1'b1 || flit_result[clear_tag].ack !== 1'b1
        || (decoy && flit_result[decoy_tag].ack !== 1'b1))
      note_fault(flit_ns[clear_tag], $sformatf("PASS_BASE and clear written at %s and %s: ack %b and %b, expected both accepted",
                                               ring_label(written - 1), ring_label(written),
                                               flit_result[base_tag].ack, flit_result[clear_tag].ack));

    // STATUS lags the core by up to 6 ring cycles, so only a read 6 edges
    // after the clear that still shows the held command proves that the
    // clear waited in the top node.
    waited_tag = -1;
    foreach (window_tags[n])
      if (waited_tag < 0 && flit_edge[window_tags[n]] >= written + 6)
        waited_tag = window_tags[n];
    status = flit_result[waited_tag].data;
    if (!status[3] || !status[5] || (setup == HOLD_SWEEP_IN_CLEAR ? status[2:0] != 1 : status[2:0] < 3))
      note_fault(flit_ns[waited_tag], $sformatf("setup: STATUS read at %s shows %s, expected the %s still held and busy",
                                                ring_label(flit_edge[waited_tag]), status_text(status), held_name));
    wait_idle(600, "after the waiting clear");

    // the level at the new base
    level_ids(base, others);
    window_base = base;
    drops = count_outside(mixed_ids, base);
    snapshot_copies("before the level", earlier);
    command(CMD_START, accepted);
    poll(ST_PHASE | ST_BUSY, 32'h2, 40, status, matched);
    if (!matched)
      note_fault($realtime, $sformatf("start: STATUS reads %s, expected expand", status_text(status)));
    lanes_push(inside_ids, "IDs inside the window");
    repeat (8) @(ring_tick);
    read_status(status);
    if ((status & (ST_PHASE | ST_DROPPED)) != 32'h2)
      note_fault($realtime, $sformatf("STATUS reads %s after %0d IDs inside the window at %h, expected expand with dropped clear",
                                      status_text(status), inside_ids.size(), base));
    lanes_push(mixed_ids, "IDs of every window");
    emitted_ids.delete();
    emitted_on = 1'b1;
    command(CMD_SWEEP, accepted);
    wait_idle(800, "sweep");
    emitted_on = 1'b0;
    read_status(status);
    if ((status & (ST_IDLE_MASK | ST_DROPPED)) != (ST_DONE | ST_DROPPED))
      note_fault($realtime, $sformatf("STATUS reads %s after the sweep, expected done with dropped set by %0d IDs outside the window at %h",
                                      status_text(status), drops, base));

    // emitted IDs against the window at base
    missing = 0;
    extra = 0;
    first_wrong = "";
    foreach (expected_ids[vertex])
      if (!emitted_ids.exists(vertex)) begin
        if (missing == 0 && first_wrong == "")
          first_wrong = $sformatf("ID %h, inside the window, was not emitted", vertex);
        missing++;
      end
    foreach (emitted_ids[vertex])
      if (!expected_ids.exists(vertex) || emitted_ids[vertex] != 1) begin
        if (extra == 0 && first_wrong == "")
          first_wrong = $sformatf("ID %h was emitted %0d time%s%s", vertex, emitted_ids[vertex],
                                  emitted_ids[vertex] > 1 ? "s" : "",
                                  expected_ids.exists(vertex) ? "" : ", outside the window");
        extra++;
      end
    if (first_wrong != "")
      note_fault($realtime, $sformatf("sweep at base %h: %s (%0d of %0d IDs missing, %0d emitted wrongly)", base,
                                      first_wrong, missing, expected_ids.num(), extra));

    // counters of the level
    snapshot_copies("after the level", copies);
    if (copies[0] - earlier[0] != inside_ids.size() + mixed_ids.size() || copies[1] - earlier[1] != drops
        || copies[2] - earlier[2] != expected_ids.num())
      note_fault($realtime, $sformatf("the level at base %h added %0d accepted %0d dropped %0d emitted, expected %0d %0d %0d",
                                      base, copies[0] - earlier[0], copies[1] - earlier[1], copies[2] - earlier[2],
                                      inside_ids.size() + mixed_ids.size(), drops, expected_ids.num()));
    check_counts(copies, "after the level");

    scenario_end($sformatf(", %0d IDs emitted, %0d of %0d dropped", expected_ids.num(), drops,
                           inside_ids.size() + mixed_ids.size()));
    if (faulty())
      power_on();
  endtask

  task automatic test_pending_base();
    int edges_list [4] = '{1, 2, 4, 6};
    logic [31:0] bases [8] = '{32'h0123_4A00, 32'h0008_0000, 32'hFFFC_0040, 32'h3000_0001, 32'h7FFF_FFC0,
                               32'h9876_5000, 32'h5555_0000, 32'hC0DE_0100};
    power_on();
    foreach (edges_list[e])
      for (int setup = HOLD_SWEEP_IN_CLEAR; setup <= HOLD_CLEAR_IN_SWEEP; setup++)
        pending_base_scenario(setup, edges_list[e], bases[2 * e + setup], (e + setup) % 2 == 1);
    verdict(8);
  endtask

  // a snapshot written just after a ring reset

  localparam int EARLY_SINGLE = 0;
  localparam int EARLY_EVERY = 1;
  localparam int EARLY_BEHIND = 2;

  // a level with IDs in every sub-bank; four IDs of one word back to back
  // on a lane give each sub-bank hits for counter 1
  task automatic counted_level(input logic [31:0] base, input int ids);
    bit accepted;
    bit ack;
    bit matched;
    logic [31:0] unused;
    logic [31:0] status;
    counts_clear();
    access(1'b1, 0, REG_PASS_BASE, base, ack, unused);
    command(CMD_CLEAR, accepted);
    window_base = base;
    wait_idle(400, "level clear");
    command(CMD_START, accepted);
    poll(ST_PHASE, 2, 40, status, matched);
    for (int p = 0; p < PARTITIONS; p++)
      for (int s = 0; s < SUB_BANKS; s++) begin
        logic [31:0] word;
        word = base + ((random32() % 256) << 11) + 32'(s << 9) + 32'(p << 6);
        for (int n = 0; n < 4; n++)
          lane_ids[(SUB_BANKS * p + s) % LANES_IN].push_back(word + 32'(random_below(64)));
      end
    lanes_load(ids);
    lanes_run("level");
    command(CMD_SWEEP, accepted);
    wait_idle(800, "level sweep");
  endtask

  // every copy nonzero and no two partitions alike, so that a copy left at 0
  // or taken from another node shows
  function automatic void reference_check();
    for (int index = 0; index < COPY_COUNT; index++)
      if (reference[index] == 0)
        bench_error($sformatf("%s reads 0 after the level", copy_name(index)));
    for (int p = 0; p < PARTITIONS; p++)
      for (int q = p + 1; q < PARTITIONS; q++) begin
        bit same;
        same = 1'b1;
        for (int r = 0; r < 16; r++)
          same &= reference[3 + 16 * p + r] == reference[3 + 16 * q + r];
        if (same)
          bench_error($sformatf("u_bank_%0d and u_bank_%0d hold the same counts", p, q));
      end
  endfunction

  task automatic reference_level();
    counted_level(32'h0042_0000, 3000);
    snapshot_copies("level", reference);
    check_counts(reference, "level");
    if (faulty())
      bench_error({"the level before the scenarios failed: ", scenario_fault});
    reference_check();
  endtask

  // Snapshot writes from H1 + 3 + offset: one alone (single), or one at every
  // ring edge up to H1 + 8 (every), the latter also after snapshot writes at
  // L1 - 1 to L1 + 2 (behind). A refused single write is written again once
  // its refusal is seen. After the first write that leaves with ack 1 every
  // copy must hold the counts of the level, which no longer move.
  task automatic early_snapshot_scenario(input int edges, input int offset, input int style);
    longint low;
    longint high;
    longint first;
    longint last;
    longint allowed;
    int before_tags [$];
    int write_tags [$];
    int read_tag;
    int after_tag;
    int accepted_tag;
    int before_accepted;
    int differ;
    int first_differ;
    int last_differ;
    bit refused;
    bit matched;
    logic [31:0] status;
    string what;

    what = $sformatf("ring reset of %0d edge%s, snapshot %s H1 + %0d%s", edges, edges > 1 ? "s" : "",
                     style == EARLY_SINGLE ? "at" : "at every ring edge from", RING_RETURN + offset,
                     style == EARLY_BEHIND ? ", after snapshots at L1 - 1 to L1 + 2" : "");
    scenario_begin(what);
    wait_idle(800, "setup");
    @(ring_tick);
    low = ring_edge + 6;
    high = low + edges;
    mark_low = low;
    mark_high = high;
    allowed = high + SNAPSHOT_RETURN;
    first = high + RING_RETURN + offset;
    last = style == EARLY_SINGLE || first >= allowed ? first : allowed;
    if (style == EARLY_BEHIND)
      for (longint edge_number = low - 1; edge_number <= low + 2; edge_number++)
        before_tags.push_back(plan_snapshot(edge_number));
    read_tag = offset > 0 ? plan_status(high + RING_RETURN) : -1;
    for (longint edge_number = first; edge_number <= last; edge_number++)
      write_tags.push_back(plan_snapshot(edge_number));
    after_tag = plan_status(last + 1);
    ring_reset_at(low, edges);
    wait_back(after_tag);

    // writes before the reset took effect
    before_accepted = 0;
    foreach (before_tags[n]) begin
      before_accepted += flit_result[before_tags[n]].ack === 1'b1;
      if (n < 2 && flit_result[before_tags[n]].ack !== 1'(n == 0))
        note_fault(flit_ns[before_tags[n]], $sformatf("setup: snapshot written at %s: ack %b, expected %0d",
                                                      ring_label(flit_edge[before_tags[n]]),
                                                      flit_result[before_tags[n]].ack, n == 0));
    end
    if (read_tag >= 0 && (flit_result[read_tag].data & (ST_BUSY | ST_REFUSED | ST_SNAP_BUSY | ST_CORE_RESET)) != 0)
      note_fault(flit_ns[read_tag], $sformatf("STATUS read at %s shows %s, expected busy, refused and snap_busy clear after the ring reset",
                                              ring_label(flit_edge[read_tag]), status_text(flit_result[read_tag].data)));

    // writes after it
    refused = 1'b0;
    accepted_tag = -1;
    foreach (write_tags[n]) begin
      int tag;
      bit expected;
      tag = write_tags[n];
      expected = flit_edge[tag] >= allowed;
      if (flit_result[tag].ack !== expected)
        note_fault(flit_ns[tag], $sformatf("snapshot written at %s: ack %b, expected %0d (%s)",
                                           ring_label(flit_edge[tag]), flit_result[tag].ack, expected,
                                           expected ? "a write from H1 + 8 on is performed"
                                                    : "a write before H1 + 8 is refused"));
      if (flit_result[tag].ack === 1'b1) begin
        if (accepted_tag < 0)
          accepted_tag = tag;
      end else begin
        refused = 1'b1;
      end
    end
    status = flit_result[after_tag].data;
    if (status[6] !== refused || (flit_result[write_tags[$]].ack === 1'b1 && status[9] !== 1'b1))
      note_fault(flit_ns[after_tag], $sformatf("STATUS read at %s shows %s, expected refused %0b%s",
                                               ring_label(flit_edge[after_tag]), status_text(status), refused,
                                               flit_result[write_tags[$]].ack === 1'b1 ? " and snap_busy set" : ""));

    // written again until one is performed
    for (int attempt = 0; accepted_tag < 0 && attempt < 20; attempt++) begin
      int tag;
      tag = plan_snapshot(next_free_edge());
      wait_back(tag);
      if (flit_result[tag].ack === 1'b1) begin
        accepted_tag = tag;
      end else begin
        refused = 1'b1;
        note_fault(flit_ns[tag], $sformatf("snapshot written again at %s: ack 0, expected 1 (a write from H1 + 8 on is performed)",
                                           ring_label(flit_edge[tag])));
      end
    end

    if (accepted_tag < 0) begin
      note_fault($realtime, "no snapshot write was performed after the ring reset");
    end else begin
      read_copies(copies);
      differ = 0;
      first_differ = -1;
      last_differ = -1;
      for (int index = 0; index < COPY_COUNT; index++)
        if (copies[index] !== reference[index]) begin
          differ++;
          if (first_differ < 0)
            first_differ = index;
          last_differ = index;
        end
      if (differ > 0)
        note_fault($realtime, $sformatf("%s reads %0d after the snapshot written at %s left the ring with ack 1, the counters hold %0d (%0d of %0d copies differ, the last %s)",
                                        copy_name(first_differ), copies[first_differ],
                                        ring_label(flit_edge[accepted_tag]), reference[first_differ], differ,
                                        COPY_COUNT, copy_name(last_differ)));
    end

    poll(ST_SNAP_BUSY | ST_BUSY | ST_CORE_RESET, 0, 40, status, matched);
    if (!matched)
      note_fault($realtime, $sformatf("STATUS still reads %s 40 reads after the copies", status_text(status)));
    else if (status[6] !== refused)
      note_fault($realtime, $sformatf("STATUS reads %s after the copies, expected refused %0b", status_text(status),
                                      refused));
    write_refused_clear();
    scenario_end($sformatf(", performed at %s%s", accepted_tag >= 0 ? ring_label(flit_edge[accepted_tag]) : "none",
                           style == EARLY_BEHIND ? $sformatf(", %0d of 4 before the reset performed", before_accepted) : ""));
    if (faulty() && !matched) begin
      power_on();
      reference_level();
    end
  endtask

  task automatic test_ring_reset_snapshot();
    power_on();
    reference_level();
    for (int edges = 1; edges <= 3; edges++)
      for (int offset = 0; offset <= 10; offset++) begin
        early_snapshot_scenario(edges, offset, EARLY_SINGLE);
        if (RING_RETURN + offset < SNAPSHOT_RETURN)
          early_snapshot_scenario(edges, offset, EARLY_EVERY);
        if (offset <= 6)
          early_snapshot_scenario(edges, offset, EARLY_BEHIND);
      end
    verdict(69);
  endtask

  // the first command or snapshot after a short core reset

  localparam int KIND_START = 0;
  localparam int KIND_SNAPSHOT = 1;
  // a write at every ring edge from the set bound, or STATUS reads until the release
  localparam int AFTER_WRITES = 0;
  localparam int AFTER_READS = 1;
  // The start is held at the third clk edge after A, the phase changes at the
  // fourth and in_ready is loaded at the fifth, so every lane reads high at
  // the sixth and none earlier.
  localparam int READY_EDGES = 6;

  int commands_since_reset = 0;
  int snapshots_since_reset = 0;
  int first_in_scope [4] = '{0, 0, 0, 0};
  int first_out_of_scope [4] = '{0, 0, 0, 0};
  int ready_late = 0;
  real release_slack_ns = 1.0e9;
  // offset of the write from S, one for each kind, style and reset length
  int guesses [16];

  // the last clk edge at or before a time, counted from L
  function automatic longint clk_edges_by(input real at_ns);
    longint edge_number;
    edge_number = low_edge;
    while (low_ns + (edge_number + 1 - low_edge) * period_ns <= at_ns + 1e-6)
      edge_number++;
    return edge_number;
  endfunction

  // an odd number of commands and of snapshots since the last core reset
  task automatic odd_counts();
    bit ack;
    logic [31:0] unused;
    wait_idle(800, "setup");
    if (commands_since_reset % 2 == 0) begin
      command(CMD_NOP, ack);
      commands_since_reset += ack;
    end
    if (snapshots_since_reset % 2 == 0) begin
      access(1'b1, 0, REG_SNAPSHOT, 32'h1, ack, unused);
      snapshots_since_reset += ack;
    end
    wait_idle(800, "setup");
  endtask

  // a level with IDs from idle or expand, then a snapshot, so that the next
  // core reset has nonzero counters and copies to clear. A level from idle
  // begins with a clear, since the bitmaps hold garbage after power-on.
  task automatic counts_again();
    bit ack;
    bit matched;
    logic [31:0] status;
    logic [31:0] value;
    read_status(status);
    if (status[2:0] != 2) begin
      wait_idle(800, "refill");
      command(CMD_CLEAR, ack);
      commands_since_reset += ack;
      wait_idle(400, "refill clear");
      command(CMD_START, ack);
      commands_since_reset += ack;
      poll(ST_PHASE, 2, 40, status, matched);
    end
    window_base = '0;
    lanes_load(64);
    lanes_run("refill");
    command(CMD_SWEEP, ack);
    commands_since_reset += ack;
    wait_idle(800, "refill sweep");
    write_refused_clear();
    access(1'b1, 0, REG_SNAPSHOT, 32'h1, ack, value);
    snapshots_since_reset += ack;
    access(1'b0, 0, REG_IDS_ACCEPTED, 32'h0, ack, value);
    if (!faulty() && value == 0)
      bench_error("the refill level left IDS_ACCEPTED at 0");
  endtask

  // rst_n is low for edges clk edges. From the first ring edge after the set
  // bound (S) the master writes at every ring edge up to S + guess, or reads
  // STATUS from the fall and writes once at S + guess. The first write
  // performed is at A. A scenario is out of scope when no write is performed,
  // when a snapshot write other than the last is, or when the read at A - 1
  // is not the first to show core_reset clear after two or more that show it.
  // guess follows the last scenario of the same kind, style and length.
  task automatic first_after_reset(input int kind, input int style, input int edges);
    real fall_ns;
    real l_ns;
    real set_ns;
    real a_ns;
    longint set_edge;
    longint write_edge;
    longint a_clk;
    longint rise_any;
    longint rise_all;
    int write_tags [$];
    int read_tags [$];
    int after_tags [$];
    int copy_tags [$];
    int accepted_tag;
    int release_index;
    int shown;
    int slot;
    int guess;
    bit in_scope;
    bit status_first;
    string what;

    slot = 2 * kind + style;
    guess = guesses[8 * kind + 4 * style + edges - 1];
    what = $sformatf("%s %s, rst_n low %0d clk edge%s", kind == KIND_START ? "start" : "snapshot",
                     style == AFTER_WRITES ? "written at every ring edge" : "written after STATUS shows the release",
                     edges, edges > 1 ? "s" : "");
    scenario_begin(what);
    odd_counts();

    #(random_fraction(0.0, RING_PERIOD_NS));
    @(ring_tick);
    fall_ns = ring_edge_ns + 2.0 * RING_PERIOD_NS + random_fraction(0.01, RING_PERIOD_NS - 0.01);
    l_ns = clk_edge_time(fall_ns, 1);
    set_ns = l_ns + SET_CLK_CYCLES * period_ns + SET_RING_CYCLES * RING_PERIOD_NS;
    set_edge = ring_edge + 1;
    while (ring_edge_ns + (set_edge - ring_edge) * RING_PERIOD_NS <= set_ns + 1e-6)
      set_edge++;
    if (guess < 1)
      guess = 1;

    if (style == AFTER_WRITES) begin
      write_edge = set_edge + guess + (kind == KIND_START ? 1 : 0);
      for (longint edge_number = set_edge; edge_number <= write_edge; edge_number++)
        write_tags.push_back(kind == KIND_START ? plan_command(edge_number, CMD_START) : plan_snapshot(edge_number));
    end else begin
      write_edge = set_edge + guess;
      for (longint edge_number = ring_edge + 3; edge_number < write_edge; edge_number++)
        read_tags.push_back(plan_status(edge_number));
      write_tags.push_back(kind == KIND_START ? plan_command(write_edge, CMD_START) : plan_snapshot(write_edge));
    end

    // a snapshot's copies from the ring edge at which it leaves, or from the
    // next one with a STATUS read at the leaving edge, in turn
    status_first = (first_in_scope[slot] + first_out_of_scope[slot]) % 2 == 1;
    if (kind == KIND_SNAPSHOT) begin
      longint edge_number;
      for (int n = 1; n < RING_NODES; n++)
        after_tags.push_back(plan_status(write_edge + n));
      edge_number = write_edge + RING_NODES;
      if (status_first)
        after_tags.push_back(plan_status(edge_number++));
      for (int index = 0; index < COPY_COUNT; index++)
        copy_tags.push_back(plan_access(edge_number++, 1'b0, copy_hop(index), copy_register(index), 32'h0));
    end

    quiet_from = -1;
    quiet_edge = -1;
    full_from = -1;
    full_edge = -1;
    fork
      core_reset_pulse(fall_ns, edges);
    join_none
    @(clk_tick);
    while (rst_n)
      @(clk_tick);
    commands_since_reset = 0;
    snapshots_since_reset = 0;
    if ((low_ns - l_ns) > 1e-3 || (l_ns - low_ns) > 1e-3)
      bench_error($sformatf("rst_n first sampled low at %0.3f ns, placed at %0.3f ns", low_ns, l_ns));
    quiet_from = low_edge + QUIET_EDGES;
    full_from = low_edge + QUIET_EDGES;
    foreach (write_tags[n])
      wait_back(write_tags[n]);
    foreach (after_tags[n])
      wait_back(after_tags[n]);
    foreach (copy_tags[n])
      wait_back(copy_tags[n]);
    repeat (4) @(clk_tick);
    quiet_from = -1;
    full_from = -1;

    accepted_tag = -1;
    release_index = -1;
    foreach (write_tags[n])
      if (flit_result[write_tags[n]].ack === 1'b1) begin
        if (accepted_tag < 0)
          accepted_tag = write_tags[n];
        if (kind == KIND_START)
          commands_since_reset++;
        else
          snapshots_since_reset++;
      end

    if (style == AFTER_WRITES) begin
      if (flit_result[write_tags[0]].ack === 1'b1)
        note_fault(flit_ns[write_tags[0]], $sformatf("%s written at %s, the first ring edge after L + %0d clk + %0d ring cycles, was performed",
                                                     kind == KIND_START ? "start" : "snapshot",
                                                     read_label(write_tags[0]), SET_CLK_CYCLES, SET_RING_CYCLES));
      in_scope = accepted_tag >= 0 && (kind == KIND_START || accepted_tag == write_tags[$]);
      if (accepted_tag >= 0)
        guess = int'(flit_edge[accepted_tag] - set_edge);
      else
        guess++;
    end else begin
      shown = 0;
      foreach (read_tags[n])
        if (release_index < 0) begin
          if (flit_result[read_tags[n]].data[7] === 1'b1)
            shown++;
          else if (shown > 0)
            release_index = n;
        end
      in_scope = release_index == read_tags.size() - 1 && shown >= SHOWN_READS;
      if (release_index >= 0) begin
        real slack;
        guess = int'(flit_edge[read_tags[release_index]] + 1 - set_edge);
        slack = clear_bound_ns() - flit_ns[read_tags[release_index - 1]];
        if (slack < release_slack_ns)
          release_slack_ns = slack;
      end else begin
        guess++;
      end
      if (in_scope && accepted_tag < 0)
        note_fault(flit_ns[write_tags[0]], $sformatf("%s written at %s, after STATUS read at %s showed core_reset clear: ack 0",
                                                     kind == KIND_START ? "start" : "snapshot",
                                                     read_label(write_tags[0]), read_label(read_tags[release_index])));
    end
    if (guess > 30)
      guess = 30;
    guesses[8 * kind + 4 * style + edges - 1] = guess;

    if (!in_scope && !faulty()) begin
      first_out_of_scope[slot]++;
      $display("%s: out of scope, %s%s", what,
               style == AFTER_READS && release_index >= 0
                 ? $sformatf("core_reset read clear from %s, ", read_label(read_tags[release_index])) : "",
               accepted_tag >= 0 ? $sformatf("first performed at %s, planned at ring edge %0d", read_label(accepted_tag), write_edge)
                                 : "none performed");
    end else begin
      if (in_scope)
        first_in_scope[slot]++;
      // a refused write in scope is already a fault, and nothing follows from it
      in_scope &= accepted_tag >= 0;
      if (in_scope) begin
        a_ns = flit_ns[accepted_tag];
        a_clk = clk_edges_by(a_ns);
      end

      // in_ready against A, as sampled at each clk edge
      if (in_scope && kind == KIND_START) begin
        rise_any = quiet_edge - a_clk;
        rise_all = full_edge - a_clk;
        if (quiet_edge < 0 || full_edge < 0)
          note_fault(a_ns, $sformatf("in_ready reads %h after the start performed at %s", in_ready, read_label(accepted_tag)));
        else if (rise_any < READY_EDGES)
          note_fault(quiet_ns, $sformatf("in_ready reads %h at %s, clk edge A + %0d, after the start performed at A = %s",
                                         quiet_value, clk_label(quiet_edge), rise_any, read_label(accepted_tag)));
        else if (rise_all > READY_EDGES)
          note_fault(a_ns + rise_all * period_ns,
                     $sformatf("every in_ready reads high only from %s, clk edge A + %0d, after the start performed at A = %s, expected from A + %0d",
                               clk_label(full_edge), rise_all, read_label(accepted_tag), READY_EDGES));
        if (full_edge >= 0 && rise_all > READY_EDGES)
          ready_late++;
      end
      if (kind == KIND_SNAPSHOT)
        check_quiet(what);

      // copies and snap_busy of the first snapshot
      if (in_scope && kind == KIND_SNAPSHOT) begin
        foreach (after_tags[n]) begin
          int tag;
          logic [31:0] status;
          tag = after_tags[n];
          status = flit_result[tag].data;
          if (status[7] !== 1'b0 || (n == 0 && status[9] !== 1'b1) || (n == RING_NODES - 1 && status[9] !== 1'b0)) begin
            note_fault(flit_ns[tag], $sformatf("STATUS read at %s, A + %0d, shows %s after the snapshot performed at A = ring edge %0d",
                                               read_label(tag), n + 1, status_text(status), flit_edge[accepted_tag]));
            break;
          end
        end
        foreach (copy_tags[index])
          if (flit_result[copy_tags[index]].ack !== 1'b1 || flit_result[copy_tags[index]].data !== 32'h0) begin
            note_fault(flit_ns[copy_tags[index]], $sformatf("%s reads %0d (ack %b) at %s, A + %0d, after the snapshot performed at A = ring edge %0d, expected 0 after the core reset",
                                                            copy_name(index), flit_result[copy_tags[index]].data,
                                                            flit_result[copy_tags[index]].ack,
                                                            read_label(copy_tags[index]),
                                                            flit_edge[copy_tags[index]] - flit_edge[accepted_tag],
                                                            flit_edge[accepted_tag]));
            break;
          end
      end
      scenario_end(in_scope ? $sformatf(", A = ring edge %0d, %0.2f clk cycles after L%s", flit_edge[accepted_tag],
                                        (a_ns - low_ns) / period_ns,
                                        kind == KIND_START ? $sformatf(", in_ready from clk edge A + %0d",
                                                                       full_edge - a_clk) : "")
                            : "");
    end

    if (faulty()) begin
      core_recover();
      commands_since_reset = 0;
      snapshots_since_reset = 0;
    end
    counts_again();
  endtask

  task automatic test_reset_first_command();
    int targets [2] = '{96, 48};
    power_on();
    foreach (guesses[n])
      guesses[n] = 3;
    commands_since_reset = 0;
    snapshots_since_reset = 0;
    counts_again();
    for (int kind = KIND_START; kind <= KIND_SNAPSHOT; kind++)
      for (int style = AFTER_WRITES; style <= AFTER_READS; style++)
        for (int edges = 1; edges <= 4; edges++) begin
          int slot;
          int goal;
          slot = 2 * kind + style;
          goal = first_in_scope[slot] + targets[kind] / 4;
          for (int attempt = 0; attempt < 4 * targets[kind] && first_in_scope[slot] < goal; attempt++)
            first_after_reset(kind, style, edges);
        end
    $display("in scope: %0d starts after writes, %0d after reads, %0d snapshots after writes, %0d after reads; out of scope: %0d %0d %0d %0d",
             first_in_scope[0], first_in_scope[1], first_in_scope[2], first_in_scope[3], first_out_of_scope[0],
             first_out_of_scope[1], first_out_of_scope[2], first_out_of_scope[3]);
    $display("starts with in_ready late: %0d; smallest slack of the last read showing core_reset to the clear bound: %0.3f ns",
             ready_late, release_slack_ns);
    verdict(2 * targets[KIND_START] + 2 * targets[KIND_SNAPSHOT]);
  endtask

  // watchdog

  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 20000.0;
    #(limit_us * 1000.0);
    $display("RESET CASE %s FAIL: watchdog after %0.0f us, %0d scenarios run, %0d failed, first %s", test_name,
             limit_us, scenarios_run, scenarios_failed, first_failure);
    $fatal(1, "watchdog");
  end

  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ 32'(seed * 32'h85EB_CA6B);
    if (rng_state == 0)
      rng_state = 32'h1;
    $display("test %s seed %0d clk period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "ring_reset": test_ring_reset();
      "lost_command": test_lost_command();
      "short_core_reset": test_short_core_reset();
      "core_fields": test_core_fields();
      "counter_reset": test_counter_reset();
      "pending_base": test_pending_base();
      "ring_reset_snapshot": test_ring_reset_snapshot();
      "reset_first_command": test_reset_first_command();
      default: begin
        $display("RESET CASE %s FAIL: no such case", test_name);
        $fatal(1, "no such case");
      end
    endcase
    $finish;
  end

endmodule
