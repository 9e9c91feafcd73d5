  localparam logic [31:0] ST_DROPPED = 32'h1 << 10;
  // reads this many ring cycles after a change show it: the status lag of 6 and one more
  localparam int DROPPED_SETTLE = 7;
  // clk edges from the command's ring edge to expand, the fourth and one more for a late synchronizer
  localparam int DROPPED_ENTRY_EDGES = 5;
  // clk edges from a take to the core's record of its drop: the filter register and the flag behind it
  localparam int DROPPED_FILTER_EDGES = 2;
  // clk edges from the sweep write's ring edge at which the drain case first offers its dropped ID
  localparam int DROPPED_DRAIN_GUESS = 5;

  bit dropped_polling = 1'b0;
  int dropped_reads [$];

  // Every run starts in the project's root, where load_case reads tests/cases/NAME.hex. The directed cases'
  // files may lie in another folder, such as the ECO's copy of the sources that make writes them to; then
  // +dropped_cases=FOLDER names it, relative to the root ("../../" undoes load_case's own "tests/cases/").
  task automatic load_dropped_case(input string name);
    string folder;
    if ($value$plusargs("dropped_cases=%s", folder))
      load_case({"../../", folder, "/", name});
    else
      load_case(name);
  endtask

  function automatic string dropped_text(input logic [31:0] status);
    return $sformatf("dropped %0b, %s", status[10], status_text(status));
  endfunction

  function automatic void dropped_check(input logic [31:0] status, input bit value, input string where);
    if (status[10] !== value)
      fail($sformatf("%s: STATUS bit 10 (dropped) reads %0b, expected %0b (%s)", where, status[10], value,
                     dropped_text(status)));
  endfunction

  task automatic dropped_expect(input bit value, input string where);
    logic [31:0] status;
    repeat (DROPPED_SETTLE) @(posedge ring_clk);
    read_status(status);
    dropped_check(status, value, where);
  endtask

  // the level's own IDs outside the window, from the case file
  function automatic int level_drop_count(input int level);
    int count = 0;
    for (int lane = 0; lane < LANES_IN; lane++)
      for (int index = 0; index < lv_lane_count[level][lane]; index++)
        if (case_lane_id(level, lane, index) - lv_core_base[level] >= PASS)
          count++;
    return count;
  endfunction

  function automatic int level_only_lane(input int level);
    for (int lane = 0; lane < LANES_IN; lane++)
      if (lv_lane_count[level][lane] != 0)
        return lane;
    return -1;
  endfunction

  task automatic dropped_clear(input int level);
    write_reg(0, REG_PASS_BASE, lv_base[level]);
    command(CMD_CLEAR);
    wait_idle("clear");
  endtask

  task automatic dropped_sweep(input int level, input bit value, input string where);
    sb_load(level);
    command(CMD_SWEEP);
    wait_sweep_end(level, where);
    sb_finish();
    dropped_check(poll_status_value, value, {where, ", done"});
  endtask

  // one STATUS read every ring cycle until dropped_polling falls
  task automatic dropped_poll_loop();
    while (dropped_polling) begin
      int tag;
      ring_issue(1'b0, 0, REG_STATUS, 32'h0, 1'b0, tag);
      dropped_reads.push_back(tag);
      @(posedge ring_clk);
    end
  endtask

  task automatic dropped_wait_entry(input int tag);
    while (!ring_entry_edge.exists(tag))
      @(posedge ring_clk);
    if ($realtime < ring_entry_ns[tag])
      #(ring_entry_ns[tag] - $realtime);
  endtask

  // no drop in a level

  task automatic test_dropped_level();
    logic [31:0] status;
    load_dropped_case("status_dropped_level");
    initial_reset();
    if (level_drop_count(0) != 0)
      fail("case file: the level without drops has IDs outside the window");
    dropped_expect(1'b0, "after reset");
    dropped_clear(0);
    dropped_expect(1'b0, "after the clear");

    command(CMD_START);
    lanes_load(0);
    while (!lanes_done()) begin
      read_status(status);
      dropped_check(status, 1'b0, "expand, every ID in the window");
    end
    wait_lanes_done(0);
    dropped_expect(1'b0, "expand, every ID taken and kept");
    dropped_sweep(0, 1'b0, "level without drops");
    check_counters(0);
    dropped_expect(1'b0, "idle after a level without drops");
  endtask

  // a drop on each west lane in turn

  task automatic test_dropped_lanes();
    load_dropped_case("status_dropped_lanes");
    initial_reset();
    dropped_clear(0);
    for (int level = 1; level < level_count; level++) begin
      int lane;
      lane = level - 1;
      if (level_drop_count(level) != 1 || lv_lane_count[level][lane] == 0)
        fail($sformatf("case file: level %0d does not drop exactly one ID on lane %0d", level, lane));
      command(CMD_START);
      dropped_expect(1'b0, $sformatf("lane %0d: after the start", lane));
      lanes_load(level);
      wait_lanes_done(level);
      dropped_expect(1'b1, $sformatf("lane %0d: expand after one drop on that lane", lane));
      dropped_sweep(level, 1'b1, $sformatf("lane %0d: sweep after one drop", lane));
    end
    check_counters(level_count - 1);
  endtask

  // a drop in the first cycle of drain

  // Each try offers one dropped ID at a single clk edge after the sweep write.
  // The take is in the first cycle of drain when in_ready falls right behind
  // it. An earlier take is a drop in expand and moves the next try one edge
  // later, and an ID not taken moves it one edge earlier.
  task automatic test_dropped_drain();
    int offset;
    int first_drain_offset;
    bit late_seen;
    int drops;
    load_dropped_case("status_dropped_drain");
    initial_reset();
    dropped_clear(0);
    offset = DROPPED_DRAIN_GUESS;
    first_drain_offset = -1;
    late_seen = 1'b0;
    drops = 0;
    for (int level = 1; level < level_count && !(first_drain_offset >= 0 && late_seen); level++) begin
      int lane;
      int tag;
      flit_t result;
      bit lost;
      bit taken;
      bit last_ready;
      logic [31:0] value;
      bit ack;
      string where;
      lane = level_only_lane(level);
      if (lane < 0 || lv_lane_count[level][lane] != 1 || level_drop_count(level) != 1)
        fail($sformatf("case file: level %0d is not one dropped ID on one lane", level));
      if (offset < 3)
        fail($sformatf("try %0d: the first cycle of drain is too close to the sweep write to place an ID", level));
      where = $sformatf("try %0d, lane %0d, clk edge %0d after the sweep write", level, lane, offset);

      command(CMD_START);
      dropped_expect(1'b0, {where, ": after the start"});
      poll_status(ST_BUSY, 0, 20, {where, ": busy after the start"});

      sb_load(level);
      ring_issue(1'b1, 0, REG_COMMAND, CMD_SWEEP, 1'b0, tag);
      dropped_wait_entry(tag);
      repeat (offset - 2) @(posedge clk);
      #(0.1 * period_ns);
      lanes_load(level);
      repeat (2) @(posedge clk);
      #(0.1 * period_ns);
      taken = lane_index[lane] == lane_total[lane];
      last_ready = in_ready[lane] === 1'b0;
      if (!taken) begin
        void'(lane_queue[lane].pop_back());
        lane_total[lane]--;
      end
      lanes_enabled = 1'b0;

      ring_wait(tag, result, lost);
      if (lost || !result.ack)
        fail({where, ": the sweep write was refused"});
      note_command(CMD_SWEEP, ring_entry_ns[tag]);
      wait_sweep_end(level, where);
      sb_finish();

      if (taken) begin
        drops++;
        if (last_ready) begin
          first_drain_offset = offset;
          $display("%s: dropped ID taken in the first cycle of drain", where);
        end else begin
          $display("%s: dropped ID taken in expand", where);
        end
      end else begin
        late_seen = 1'b1;
        $display("%s: dropped ID not taken, in_ready already low", where);
      end
      dropped_check(poll_status_value, taken, taken ? {where, ": done after the drop"}
                                                     : {where, ": done after an ID that was not taken"});

      ring_access(1'b1, 0, REG_SNAPSHOT, 32'h1, ack, value);
      if (!ack)
        fail({where, ": snapshot refused"});
      read_reg(0, REG_IDS_DROPPED, value);
      if (value != drops)
        fail($sformatf("%s: IDS_DROPPED reads %0d, expected %0d", where, value, drops));

      if (first_drain_offset >= 0)
        offset = first_drain_offset + 1;
      else
        offset = taken ? offset + 1 : offset - 1;
    end
    if (first_drain_offset < 0)
      fail("no try took a dropped ID in the first cycle of drain");
    if (!late_seen)
      fail("no try offered an ID after in_ready fell");
  endtask

  // a start clears it, also one held in a sweep

  task automatic test_dropped_start();
    logic [31:0] status;
    load_dropped_case("status_dropped_start");
    initial_reset();
    if (level_drop_count(0) == 0 || level_drop_count(1) != 0 || level_drop_count(2) == 0 || level_drop_count(3) != 0)
      fail("case file: the start case needs drops in levels 0 and 2 only");

    open_level(0);
    wait_lanes_done(0);
    dropped_expect(1'b1, "level 0: expand after drops");

    // a start held in a stalled sweep keeps it until expand is entered
    sb_load(0);
    hold_out_ready = 1'b1;
    command(CMD_SWEEP);
    poll_status(ST_PHASE, PHASE_SWEEP, 200, "level 0 sweep");
    dropped_check(poll_status_value, 1'b1, "level 0: sweep");
    expect_command(CMD_START, 1'b1, "start in sweep");
    repeat (DROPPED_SETTLE) @(posedge ring_clk);
    read_status(status);
    if ((status & (ST_PHASE | ST_HELD)) != (PHASE_SWEEP | ST_HELD))
      fail($sformatf("start held in sweep: STATUS reads %s", dropped_text(status)));
    dropped_check(status, 1'b1, "start held in sweep");
    repeat (300) @(posedge clk);
    dropped_expect(1'b1, "start held in a stalled sweep");
    hold_out_ready = 1'b0;
    poll_status(ST_PHASE | ST_HELD, PHASE_EXPAND, 600, "held start after the sweep");
    sb_finish();
    dropped_check(poll_status_value, 1'b0, "first read of the expand entered by the held start");

    lanes_load(1);
    wait_lanes_done(1);
    dropped_expect(1'b0, "level 1: expand without drops");
    dropped_sweep(1, 1'b0, "level 1 sweep");

    // a start from idle
    command(CMD_START);
    lanes_load(2);
    wait_lanes_done(2);
    dropped_expect(1'b1, "level 2: expand after drops");
    dropped_sweep(2, 1'b1, "level 2 sweep");
    command(CMD_START);
    dropped_expect(1'b0, "level 3: start from idle after a level with drops");
    lanes_load(3);
    wait_lanes_done(3);
    dropped_sweep(3, 1'b0, "level 3 sweep");
    check_counters(3);
  endtask

  // drain, sweep, clear, nop, discarded commands and ring writes keep it

  task automatic test_dropped_keep();
    logic [31:0] status;
    bit ack;
    logic [31:0] value;
    int tag;
    flit_t result;
    bit lost;
    load_dropped_case("status_dropped_keep");
    initial_reset();
    if (level_drop_count(0) == 0)
      fail("case file: level 0 of the keep case has no drops");

    open_level(0);
    wait_lanes_done(0);
    dropped_expect(1'b1, "expand after drops");

    // discarded in expand
    expect_command(CMD_START, 1'b1, "start in expand");
    repeat (DROPPED_SETTLE) @(posedge ring_clk);
    read_status(status);
    if ((status & (ST_PHASE | ST_DISCARDED)) != (PHASE_EXPAND | ST_DISCARDED))
      fail($sformatf("start in expand: STATUS reads %s", dropped_text(status)));
    dropped_check(status, 1'b1, "start discarded in expand");
    expect_command(CMD_CLEAR, 1'b1, "clear in expand");
    dropped_expect(1'b1, "clear discarded in expand");
    expect_command(CMD_NOP, 1'b1, "nop in expand");
    dropped_expect(1'b1, "nop in expand");
    write_reg(0, REG_STATUS, 32'hFFFF_FFFF);
    dropped_expect(1'b1, "STATUS written with ones in expand");

    // drain and sweep, read while they run
    sb_load(0);
    ring_issue(1'b1, 0, REG_COMMAND, CMD_SWEEP, 1'b0, tag);
    poll_other_mask = ST_PHASE;
    poll_other_value = PHASE_SWEEP;
    poll_status(ST_PHASE, PHASE_DRAIN, 200, "drain");
    poll_other_mask = '0;
    ring_wait(tag, result, lost);
    if (lost || !result.ack)
      fail("sweep in expand was refused");
    note_command(CMD_SWEEP, ring_entry_ns[tag]);
    if (poll_status_value[2:0] != PHASE_DRAIN)
      fail($sformatf("no STATUS read showed the drain: %s", dropped_text(poll_status_value)));
    dropped_check(poll_status_value, 1'b1, "drain");
    poll_status(ST_PHASE, PHASE_SWEEP, 200, "sweep");
    dropped_check(poll_status_value, 1'b1, "sweep");
    expect_command(CMD_NOP, 1'b1, "nop in sweep");
    dropped_expect(1'b1, "nop in sweep");
    wait_idle("level 0 sweep");
    sb_finish();
    dropped_check(poll_status_value, 1'b1, "idle after the sweep");

    // idle
    expect_command(CMD_NOP, 1'b1, "nop in idle");
    dropped_expect(1'b1, "nop in idle");
    write_reg(0, REG_STATUS, ST_REFUSED | ST_DROPPED);
    dropped_expect(1'b1, "STATUS written with refused and dropped in idle");
    dropped_passing_flits("idle");
    ring_access(1'b1, 0, REG_SNAPSHOT, 32'h1, ack, value);
    if (!ack)
      fail("snapshot in idle was refused");
    dropped_expect(1'b1, "snapshot in idle");

    // clear in idle, with a sweep held in it
    sb_load(1);
    expect_command(CMD_CLEAR, 1'b1, "clear in idle");
    poll_status(ST_PHASE, PHASE_CLEAR, 100, "clear");
    dropped_check(poll_status_value, 1'b1, "clear");
    expect_command(CMD_SWEEP, 1'b1, "sweep in clear");
    poll_status(ST_PHASE, PHASE_SWEEP, 600, "sweep held in the clear");
    dropped_check(poll_status_value, 1'b1, "sweep held in the clear");
    wait_idle("clear and held sweep");
    sb_finish();
    dropped_check(poll_status_value, 1'b1, "idle after the clear and sweep");

    // sweep from idle
    dropped_sweep(2, 1'b1, "sweep from idle");
    check_counters(2);
  endtask

  // flits that the top node must not give the bit to, read while it is set
  task automatic dropped_passing_flits(input string where);
    logic [31:0] status;
    logic [31:0] value;
    bit ack;
    int tag;
    flit_t result;
    bit lost;
    int reserved[2] = '{10, 14};
    int hops[2] = '{9, 15};
    read_status(status);
    dropped_check(status, 1'b1, {where, ": before the passing flits"});

    // the ring monitor compares a write's data with the data sent
    ring_access(1'b1, 0, REG_STATUS, ST_REFUSED, ack, value);
    if (!ack || value !== ST_REFUSED)
      fail($sformatf("%s: STATUS write of %h left with ack %0b data %h", where, ST_REFUSED, ack, value));
    dropped_expect(1'b1, {where, ": STATUS written with dropped clear"});

    ring_issue(1'b0, 0, REG_STATUS, 32'hA5A5_5A5A, 1'b1, tag);
    ring_wait(tag, result, lost);
    if (lost || !result.ack || result.data !== 32'hA5A5_5A5A)
      fail($sformatf("%s: acknowledged STATUS read left with ack %0b data %h, sent ack 1 data a5a55a5a",
                     where, result.ack, result.data));

    foreach (reserved[index]) begin
      read_reg(0, reserved[index], value);
      if (value !== 32'h0)
        fail($sformatf("%s: reserved reg %0d reads %h, expected 0", where, reserved[index], value));
    end

    foreach (hops[index]) begin
      ring_issue(1'b0, hops[index], REG_STATUS, 32'hA5A5_5A5A, 1'b0, tag);
      ring_wait(tag, result, lost);
      if (lost || result.ack || result.data !== 32'hA5A5_5A5A)
        fail($sformatf("%s: STATUS read with hop %0d left with ack %0b data %h, sent ack 0 data a5a55a5a",
                       where, hops[index], result.ack, result.data));
    end
  endtask

  // a core reset clears it

  task automatic test_dropped_core_reset();
    load_dropped_case("status_dropped_core_reset");
    initial_reset();
    if (level_drop_count(0) == 0 || level_drop_count(1) != 0 || level_drop_count(2) == 0 || level_drop_count(3) != 0)
      fail("case file: the core reset case needs drops in levels 0 and 2 only");

    run_level(0, 1'b1);
    dropped_expect(1'b1, "idle after a level with drops");
    dropped_core_reset("core reset in idle");
    run_level(1, 1'b1);
    dropped_expect(1'b0, "idle after a level without drops that followed the core reset");

    open_level(2);
    wait_lanes_done(2);
    dropped_expect(1'b1, "expand after drops");
    dropped_core_reset("core reset in expand");
    run_level(3, 1'b1);
    dropped_expect(1'b0, "idle after a level without drops that followed the core reset");
  endtask

  task automatic dropped_core_reset(input string where);
    core_reset_begin();
    repeat (RESET_ENTRY_CYCLES + 2) @(posedge clk);
    poll_status(ST_CORE_RESET, ST_CORE_RESET, 20, where);
    dropped_expect(1'b0, {where, ", during the reset"});
    core_reset_end();
    poll_status(ST_CORE_RESET, 0, 40, {where, ", release"});
    dropped_expect(1'b0, {where, ", after the release"});
  endtask

  // a ring reset keeps it

  task automatic test_dropped_ring_reset();
    logic [31:0] status;
    load_dropped_case("status_dropped_ring_reset");
    initial_reset();
    if (level_drop_count(0) == 0 || level_drop_count(1) == 0 || level_drop_count(2) != 0)
      fail("case file: the ring reset case needs drops in levels 0 and 1 only");

    run_level(0, 1'b1);
    dropped_expect(1'b1, "idle after a level with drops");
    dropped_ring_reset();
    dropped_expect(1'b1, "idle after a ring reset");

    open_level(1);
    wait_lanes_done(1);
    dropped_expect(1'b1, "expand after drops");
    dropped_ring_reset();
    repeat (DROPPED_SETTLE) @(posedge ring_clk);
    read_status(status);
    if (status[2:0] != PHASE_EXPAND)
      fail($sformatf("the core left expand during a ring reset: %s", dropped_text(status)));
    dropped_check(status, 1'b1, "expand after a ring reset");
    sweep_level(1);
    dropped_expect(1'b1, "idle after the sweep");
    check_counters(1);

    command(CMD_START);
    dropped_expect(1'b0, "after the start");
    lanes_load(2);
    wait_lanes_done(2);
    dropped_sweep(2, 1'b0, "level without drops");
    dropped_ring_reset();
    dropped_expect(1'b0, "idle after a ring reset with no drop");
    check_counters(2);
  endtask

  task automatic dropped_ring_reset();
    ring_reset_begin();
    repeat (RING_RESET_ENTRY_CYCLES + 4) @(posedge ring_clk);
    ring_reset_end();
    ring_settle();
  endtask

  // latency of a clear and of a set, read every ring cycle

  // A read whose flit enters at ring edge e shows the core as it was at some
  // point of the 6 ring cycles before e. It may not show the start's clear
  // before the top node performs the start, nor the drop before the take, and
  // it must show both once they are 6 ring cycles old.
  task automatic test_dropped_latency();
    load_dropped_case("status_dropped_latency");
    initial_reset();
    dropped_clear(0);
    for (int level = 1; level < level_count; level++)
      dropped_latency_try(level, level - 1, level > 1);
    check_counters(level_count - 1);
  endtask

  task automatic dropped_latency_try(input int level, input int offset, input bit was_set);
    int lane;
    int tag;
    flit_t result;
    bit lost;
    real start_ns;
    real take_ns;
    real clear_by_ns;
    real set_by_ns;
    real cleared_ns;
    real set_ns;
    string where;
    lane = level_only_lane(level);
    if (lane < 0 || lv_lane_count[level][lane] != 1 || level_drop_count(level) != 1)
      fail($sformatf("case file: level %0d is not one dropped ID on one lane", level));
    where = $sformatf("latency try %0d, lane %0d", level, lane);

    dropped_reads.delete();
    dropped_polling = 1'b1;
    fork
      dropped_poll_loop();
    join_none
    repeat (4) @(posedge ring_clk);

    ring_issue(1'b1, 0, REG_COMMAND, CMD_START, 1'b0, tag);
    ingress_opened_ns = $realtime;
    ring_wait(tag, result, lost);
    if (lost || !result.ack)
      fail({where, ": start refused"});
    note_command(CMD_START, ring_entry_ns[tag]);
    start_ns = ring_entry_ns[tag];

    // the take moves one clk edge against the ring clock from one try to the next
    repeat (4) @(posedge ring_clk);
    repeat (offset) @(posedge clk);
    #(0.1 * period_ns);
    lanes_load(level);
    wait_lanes_done(level);
    take_ns = first_take_ns;
    repeat (DROPPED_SETTLE + 4) @(posedge ring_clk);
    dropped_polling = 1'b0;
    repeat (2) @(posedge ring_clk);

    clear_by_ns = start_ns + DROPPED_ENTRY_EDGES * period_ns + 6 * RING_PERIOD_NS;
    set_by_ns = take_ns + DROPPED_FILTER_EDGES * period_ns + 6 * RING_PERIOD_NS;
    cleared_ns = -1.0;
    set_ns = -1.0;
    foreach (dropped_reads[n]) begin
      real entry_ns;
      bit value;
      ring_wait(dropped_reads[n], result, lost);
      if (lost || !result.ack)
        fail({where, ": a STATUS read was lost or not acknowledged"});
      entry_ns = ring_entry_ns[dropped_reads[n]];
      value = result.data[10];
      if (entry_ns <= start_ns) begin
        if (value != was_set)
          fail($sformatf("%s: a read that entered %0.1f ns before the start was performed reads dropped %0b",
                         where, start_ns - entry_ns, value));
      end else if (entry_ns <= take_ns) begin
        if (value && entry_ns >= clear_by_ns)
          fail($sformatf("%s: a read that entered %0.1f ns after the start reads dropped 1, cleared by %0.1f ns",
                         where, entry_ns - start_ns, clear_by_ns - start_ns));
        if (value && cleared_ns >= 0.0)
          fail($sformatf("%s: a read that entered %0.1f ns before the dropped ID was taken reads dropped 1",
                         where, take_ns - entry_ns));
        if (!value && cleared_ns < 0.0)
          cleared_ns = entry_ns;
      end else begin
        if (!value && entry_ns >= set_by_ns)
          fail($sformatf("%s: a read that entered %0.1f ns after the take reads dropped 0, set by %0.1f ns",
                         where, entry_ns - take_ns, set_by_ns - take_ns));
        if (!value && set_ns >= 0.0)
          fail($sformatf("%s: dropped fell back to 0 %0.1f ns after the take without a start", where,
                         entry_ns - take_ns));
        if (value && set_ns < 0.0)
          set_ns = entry_ns;
      end
    end
    if (cleared_ns < 0.0 || set_ns < 0.0)
      fail($sformatf("%s: no read showed the clear or the drop", where));
    $display("%s: start cleared dropped by a read %0.1f ns after it (limit %0.1f), take at %0.3f ns set it by a read %0.1f ns after it (limit %0.1f)",
             where, cleared_ns - start_ns, clear_by_ns - start_ns, take_ns, set_ns - take_ns, set_by_ns - take_ns);

    dropped_sweep(level, 1'b1, $sformatf("%s sweep", where));
  endtask

  // every case in one run, each from its own reset, after the run's own test
  task automatic test_status_dropped_all();
    string names[$] = '{"status_dropped_level", "status_dropped_lanes", "status_dropped_drain",
                        "status_dropped_start", "status_dropped_keep", "status_dropped_core_reset",
                        "status_dropped_ring_reset", "status_dropped_latency"};
    foreach (names[index]) begin
      $display("case %s", names[index]);
      // the bench's own state as a fresh run starts it
      checked_level = -1;
      for (int lane = 0; lane < LANES_IN; lane++) begin
        lane_index[lane] = 0;
        lane_total[lane] = 0;
        lane_gap_left[lane] = 0;
      end
      for (int lane = 0; lane < LANES_OUT; lane++) begin
        lane_stall_left[lane] = 0;
        out_waiting_id[lane] = '0;
      end
      test_status_dropped(names[index]);
    end
  endtask

  task automatic test_status_dropped(input string name);
    case (name)
      "status_dropped_level": test_dropped_level();
      "status_dropped_lanes": test_dropped_lanes();
      "status_dropped_drain": test_dropped_drain();
      "status_dropped_start": test_dropped_start();
      "status_dropped_keep": test_dropped_keep();
      "status_dropped_core_reset": test_dropped_core_reset();
      "status_dropped_ring_reset": test_dropped_ring_reset();
      "status_dropped_latency": test_dropped_latency();
      default: fail({"unknown test ", name});
    endcase
  endtask
