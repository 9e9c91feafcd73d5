`define BANK_WALK(bank) \
  frontier_builder_tb.dut.u_bank_``bank``.g_sub_bank[3].u_subbank.walk_busy, \
  frontier_builder_tb.dut.u_bank_``bank``.g_sub_bank[2].u_subbank.walk_busy, \
  frontier_builder_tb.dut.u_bank_``bank``.g_sub_bank[1].u_subbank.walk_busy, \
  frontier_builder_tb.dut.u_bank_``bank``.g_sub_bank[0].u_subbank.walk_busy

module sweep_walk_monitor;

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_SWEEP = 3'd4;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam int STATUS_DONE_BIT = 8;

  typedef struct {
    longint entry_cycle;
    real entry_ns;
    longint walk_first;
    longint walk_last;
    longint end_cycle;
    real end_ns;
    bit ended;
    bit done;
    bit reset;
    real sweep_copy_ns;
    real done_copy_ns;
    real first_read_ns;
    real sweep_read_ns;
    real done_read_ns;
    real bench_sweep_ns;
    real bench_done_ns;
  } sweep_t;

  // design state
  wire clk = frontier_builder_tb.dut.clk;
  wire ring_clk = frontier_builder_tb.dut.ring_clk;
  wire [2:0] phase = frontier_builder_tb.dut.u_phase_control.phase;
  wire held = frontier_builder_tb.dut.u_phase_control.hold_valid;
  wire core_reset_n = frontier_builder_tb.dut.u_phase_control.reset_n;
  wire status_toggle = frontier_builder_tb.dut.u_phase_control.status_toggle;
  wire status_returned = frontier_builder_tb.dut.u_phase_control.status_returned;
  wire [31:0] walk_busy = {`BANK_WALK(7), `BANK_WALK(6), `BANK_WALK(5), `BANK_WALK(4),
                           `BANK_WALK(3), `BANK_WALK(2), `BANK_WALK(1), `BANK_WALK(0)};

  // top ring node
  wire node_access = frontier_builder_tb.dut.u_ring_node.access;
  wire node_write = frontier_builder_tb.dut.u_ring_node.ring_in_write;
  wire [3:0] node_register = frontier_builder_tb.dut.u_ring_node.ring_in_reg;
  wire [31:0] node_status = frontier_builder_tb.dut.u_ring_node.status;
  wire node_loads = frontier_builder_tb.dut.u_ring_node.status_arrived != frontier_builder_tb.dut.u_ring_node.status_seen;
  wire node_core_reset = frontier_builder_tb.dut.u_ring_node.core_reset;
  wire [6:0] status_word = frontier_builder_tb.dut.status_word;

  int minimum_cycles = 512;
  sweep_t sweeps [$];
  bit in_sweep = 1'b0;
  longint cycle = 0;
  real edge_ns = 0.0;

  // core cycle whose state the last capture and the ring copy hold, -1 for none
  longint capture_state = -1;
  longint copy_state = -1;

  initial begin
    if (!$value$plusargs("sweep_min_cycles=%d", minimum_cycles))
      minimum_cycles = 512;
  end

  // status capture into the crossing
  always @(posedge clk) begin
    cycle = cycle + 1;
    edge_ns = $realtime;
    // the word captured at this edge shows the state registered at the edge before
    if (core_reset_n === 1'b1 && status_toggle === status_returned)
      capture_state = cycle - 1;
  end

  // phase and walk, read between edges
  always @(negedge clk) begin
    if (in_sweep && core_reset_n !== 1'b1) begin
      sweeps[$].ended = 1'b1;
      sweeps[$].reset = 1'b1;
      sweeps[$].end_cycle = cycle;
      sweeps[$].end_ns = edge_ns;
      in_sweep = 1'b0;
    end else if (!in_sweep && phase === PHASE_SWEEP) begin
      sweep_t sweep;
      sweep.entry_cycle = cycle;
      sweep.entry_ns = edge_ns;
      sweep.walk_first = -1;
      sweep.walk_last = -1;
      sweep.end_cycle = -1;
      sweep.end_ns = 0.0;
      sweep.ended = 1'b0;
      sweep.done = 1'b0;
      sweep.reset = 1'b0;
      sweep.sweep_copy_ns = -1.0;
      sweep.done_copy_ns = -1.0;
      sweep.first_read_ns = -1.0;
      sweep.sweep_read_ns = -1.0;
      sweep.done_read_ns = -1.0;
      sweep.bench_sweep_ns = -1.0;
      sweep.bench_done_ns = -1.0;
      sweeps.push_back(sweep);
      in_sweep = 1'b1;
    end else if (in_sweep && phase !== PHASE_SWEEP) begin
      // the sweep always leaves to idle, where a held command keeps done low
      sweeps[$].ended = 1'b1;
      sweeps[$].done = phase === PHASE_IDLE && held === 1'b0;
      sweeps[$].end_cycle = cycle;
      sweeps[$].end_ns = edge_ns;
      in_sweep = 1'b0;
    end
    if (in_sweep && walk_busy != '0) begin
      if (sweeps[$].walk_first < 0)
        sweeps[$].walk_first = cycle;
      sweeps[$].walk_last = cycle;
    end
  end

  // STATUS reads at the top node, which samples the ring copy at this edge
  always @(posedge ring_clk) begin
    if (node_access === 1'b1 && node_write === 1'b0 && node_register === REG_STATUS && sweeps.size() > 0)
      note_read(node_status, $realtime, copy_state);
    if (node_core_reset === 1'b1) begin
      copy_state = -1;
    end else if (node_loads === 1'b1) begin
      copy_state = capture_state;
      if (sweeps.size() > 0)
        note_copy(status_word, $realtime, copy_state);
    end
  end

  // the copy loaded at this edge is first read at the next one
  task automatic note_copy(input logic [6:0] word, input real copy_ns, input longint state);
    int last;
    last = sweeps.size() - 1;
    if (sweeps[last].sweep_copy_ns < 0 && word[2:0] == PHASE_SWEEP && state >= sweeps[last].entry_cycle)
      sweeps[last].sweep_copy_ns = copy_ns;
    if (sweeps[last].done && sweeps[last].done_copy_ns < 0 && word[5] && state >= sweeps[last].end_cycle)
      sweeps[last].done_copy_ns = copy_ns;
  endtask

  task automatic note_read(input logic [31:0] value, input real read_ns, input longint state);
    int last;
    last = sweeps.size() - 1;
    if (sweeps[last].first_read_ns < 0 && read_ns > sweeps[last].entry_ns)
      sweeps[last].first_read_ns = read_ns;
    if (sweeps[last].sweep_read_ns < 0 && value[2:0] == PHASE_SWEEP && state >= sweeps[last].entry_cycle)
      sweeps[last].sweep_read_ns = read_ns;
    if (sweeps[last].done && sweeps[last].done_read_ns < 0 && value[STATUS_DONE_BIT]
        && state >= sweeps[last].end_cycle)
      sweeps[last].done_read_ns = read_ns;
  endtask

  // the bench's own record of the reads that ended its polls
  always @(frontier_builder_tb.poll_seen_ns) begin
    logic [31:0] value;
    real seen_ns;
    value = frontier_builder_tb.poll_status_value;
    seen_ns = frontier_builder_tb.poll_seen_ns;
    if (sweeps.size() > 0) begin
      if (sweeps[$].bench_sweep_ns < 0 && value[2:0] == PHASE_SWEEP && seen_ns >= sweeps[$].entry_ns)
        sweeps[$].bench_sweep_ns = seen_ns;
      if (sweeps[$].done && sweeps[$].bench_done_ns < 0 && value[STATUS_DONE_BIT] && seen_ns >= sweeps[$].end_ns)
        sweeps[$].bench_done_ns = seen_ns;
    end
  end

  function automatic string lag_text(input string what, input real seen_ns, input real event_ns);
    if (seen_ns < 0)
      return $sformatf("%s never", what);
    return $sformatf("%s at %0.1f ns (lag %0.1f ns)", what, seen_ns, seen_ns - event_ns);
  endfunction

  final begin
    int counted;
    longint shortest;
    longint shortest_walk;
    int short_count;
    counted = 0;
    shortest = -1;
    shortest_walk = -1;
    short_count = 0;
    $display("sweep walk: clk period %0.4f ns, minimum %0d cycles", frontier_builder_tb.period_ns, minimum_cycles);
    foreach (sweeps[index]) begin
      sweep_t sweep;
      longint length;
      longint walk_length;
      sweep = sweeps[index];
      walk_length = sweep.walk_first < 0 ? 0 : sweep.walk_last - sweep.walk_first + 1;
      if (!sweep.ended) begin
        $display("sweep %0d: entered at cycle %0d (%0.1f ns), still open at the end, walk %0d cycles", index,
                 sweep.entry_cycle, sweep.entry_ns, walk_length);
        continue;
      end
      if (sweep.reset) begin
        $display("sweep %0d: entered at cycle %0d (%0.1f ns), cut by a core reset at cycle %0d, walk %0d cycles",
                 index, sweep.entry_cycle, sweep.entry_ns, sweep.end_cycle, walk_length);
        continue;
      end
      length = sweep.end_cycle - sweep.entry_cycle;
      $display("sweep %0d: entered at cycle %0d (%0.1f ns), %s at cycle %0d (%0.1f ns), %0d cycles (%0.1f ns), walk %0d cycles",
               index, sweep.entry_cycle, sweep.entry_ns, sweep.done ? "done" : "left for a held command",
               sweep.end_cycle, sweep.end_ns, length, sweep.end_ns - sweep.entry_ns, walk_length);
      $display("  sweep: %s, first read after entry at %0.1f ns, %s", lag_text("ring copy", sweep.sweep_copy_ns,
               sweep.entry_ns), sweep.first_read_ns, lag_text("first read showing it", sweep.sweep_read_ns,
               sweep.entry_ns));
      if (sweep.done) begin
        $display("  done: %s, %s", lag_text("ring copy", sweep.done_copy_ns, sweep.end_ns),
                 lag_text("first read showing it", sweep.done_read_ns, sweep.end_ns));
        if (sweep.sweep_read_ns >= 0 && sweep.done_read_ns >= 0)
          $display("  reads %0.1f ns apart, %0.1f ns short of the sweep", sweep.done_read_ns - sweep.sweep_read_ns,
                   (sweep.end_ns - sweep.entry_ns) - (sweep.done_read_ns - sweep.sweep_read_ns));
      end
      if (sweep.bench_sweep_ns >= 0)
        $display("  bench poll ended on the sweep at %0.1f ns", sweep.bench_sweep_ns);
      if (sweep.bench_done_ns >= 0)
        $display("  bench poll ended on done at %0.1f ns", sweep.bench_done_ns);
      counted++;
      if (shortest < 0 || length < shortest)
        shortest = length;
      if (shortest_walk < 0 || walk_length < shortest_walk)
        shortest_walk = walk_length;
      // a stalled egress can stretch the phase past a cut walk, so the walk is held to the minimum too
      if (length < minimum_cycles || walk_length < minimum_cycles)
        short_count++;
    end
    if (counted == 0)
      $display("SWEEP WALK FAIL: no completed sweep was seen");
    else if (short_count > 0)
      $display("SWEEP WALK FAIL: %0d of %0d sweeps or their walks shorter than %0d cycles, shortest %0d cycles, walk %0d cycles",
               short_count, counted, minimum_cycles, shortest, shortest_walk);
    else
      $display("SWEEP WALK PASS: %0d sweeps, shortest %0d cycles, walk %0d cycles", counted, shortest, shortest_walk);
  end

endmodule

bind frontier_builder_tb sweep_walk_monitor u_sweep_walk_monitor ();

`undef BANK_WALK
