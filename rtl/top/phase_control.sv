module phase_control
  import fbb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // from the reset control and the ring node
  input  logic                  core_in_reset,
  input  logic                  core_reset_shown,
  input  logic                  command_toggle,
  input  logic [1:0]            command_code,
  input  logic [ID_BITS-1:0]    command_base,
  output logic                  command_acknowledge,
  input  logic                  snapshot_toggle,
  output logic                  snapshot_acknowledge,
  output logic [1:0][31:0]      snapshot_counts,
  output logic                  status_toggle,
  output logic [6:0]            status_word,
  input  logic                  status_acknowledge,

  // counters and status of the data path
  input  logic [1:0][31:0]      counts,
  output logic                  count_capture,
  input  logic                  ingress_idle,
  input  logic                  ingress_dropped,
  input  logic                  egress_idle,
  input  logic [3:0]            column_drained,
  input  logic [3:0]            column_walk_idle,
  input  logic [3:0]            column_egress_idle,

  output logic                  ingress_open,
  output logic [ID_BITS-1:0]    pass_base,
  output logic [ID_BITS-1:0]    east_pass_base,
  output logic                  ctl_clear,
  output logic                  ctl_drain,
  output logic                  ctl_sweep,
  output logic                  ctl_snapshot
);

  // control goes out through two registers and status comes back through three,
  // with a partition stage at each end, so status is not trusted for this many cycles
  localparam int SETTLE_CYCLES = 10;

  logic reset_n;

  logic command_arrived;
  logic snapshot_arrived;
  logic status_returned;
  logic quiet;

  phase_t                phase;
  phase_t                phase_next;
  logic [3:0]            settle;
  logic                  command_seen;
  logic                  hold_valid;
  command_t              hold_code;
  logic [ID_BITS-1:0]    hold_base;
  logic                  discarded;
  logic                  dropped;
  logic                  all_walk_idle;
  logic                  all_drained;
  logic                  egress_empty;
  logic                  snapshot_seen;
  logic [1:0]            snapshot_delay;

  logic                  command_new;
  logic                  take;
  logic                  start_clear;
  logic                  start_expand;
  logic                  start_drain;
  logic                  start_sweep;
  logic                  snapshot_new;
  logic                  snapshot_busy;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // crossings from the ring
  synchronizer u_command_sync (
    .clk(clk),
    .async_in(command_toggle),
    .sync_out(command_arrived)
  );

  synchronizer u_snapshot_sync (
    .clk(clk),
    .async_in(snapshot_toggle),
    .sync_out(snapshot_arrived)
  );

  synchronizer u_status_sync (
    .clk(clk),
    .async_in(status_acknowledge),
    .sync_out(status_returned)
  );

  // Until the ring node has shown the core reset flag rise and fall, the
  // detectors follow the toggles and act on nothing, so no toggle that the
  // ring flipped before it saw the flag starts anything after the reset.
  assign quiet = ~reset_n | core_in_reset | core_reset_shown;
  assign command_new = (command_arrived != command_seen) & ~hold_valid & ~quiet;
  assign snapshot_busy = ctl_snapshot | (|snapshot_delay);
  assign snapshot_new = (snapshot_arrived != snapshot_seen) & ~snapshot_busy & ~quiet;

  // commands are taken from the holding register in idle and expand only
  assign take = hold_valid & ((phase == PHASE_IDLE) | (phase == PHASE_EXPAND));

  always_comb begin
    phase_next = phase;
    start_clear = 1'b0;
    start_expand = 1'b0;
    start_drain = 1'b0;
    start_sweep = 1'b0;
    case (phase)
      PHASE_IDLE: begin
        if (take) begin
          case (hold_code)
            CMD_CLEAR: begin
              phase_next = PHASE_CLEAR;
              start_clear = 1'b1;
            end
            CMD_START: begin
              phase_next = PHASE_EXPAND;
              start_expand = 1'b1;
            end
            default: begin
              phase_next = PHASE_DRAIN;
              start_drain = 1'b1;
            end
          endcase
        end
      end
      PHASE_EXPAND: begin
        if (take & (hold_code == CMD_SWEEP)) begin
          phase_next = PHASE_DRAIN;
          start_drain = 1'b1;
        end
      end
      PHASE_CLEAR: begin
        if ((settle == '0) & all_walk_idle) begin
          phase_next = PHASE_IDLE;
        end
      end
      PHASE_DRAIN: begin
        if ((settle == '0) & all_drained & ingress_idle) begin
          phase_next = PHASE_SWEEP;
          start_sweep = 1'b1;
        end
      end
      default: begin
        if ((settle == '0) & all_walk_idle & egress_empty) begin
          phase_next = PHASE_IDLE;
        end
      end
    endcase
  end

  // phase and holding register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      settle <= '0;
      hold_valid <= 1'b0;
      discarded <= 1'b0;
      dropped <= 1'b0;
      pass_base <= '0;
      east_pass_base <= '0;
      ingress_open <= 1'b0;
      ctl_clear <= 1'b0;
      ctl_drain <= 1'b0;
      ctl_sweep <= 1'b0;
    end else begin
      phase <= phase_next;
      if (start_clear | start_drain | start_sweep) begin
        settle <= 4'(SETTLE_CYCLES);
      end else if (settle != '0) begin
        settle <= settle - 4'd1;
      end
      if (command_new & (command_code != CMD_NOP)) begin
        hold_valid <= 1'b1;
      end else if (take) begin
        hold_valid <= 1'b0;
      end
      if (take) begin
        discarded <= (phase == PHASE_EXPAND) & (hold_code != CMD_SWEEP);
      end
      if (start_expand) begin
        dropped <= 1'b0;
      end else if (ingress_dropped) begin
        dropped <= 1'b1;
      end
      // the east band gets a copy of its own, so neither band's wire branches to the other
      if (start_clear) begin
        pass_base <= hold_base;
        east_pass_base <= hold_base;
      end
      ingress_open <= phase_next == PHASE_EXPAND;
      ctl_clear <= start_clear;
      ctl_drain <= phase_next == PHASE_DRAIN;
      ctl_sweep <= start_sweep;
    end
  end

  always_ff @(posedge clk) begin
    if (command_new) begin
      hold_code <= command_t'(command_code);
      hold_base <= command_base;
    end
  end

  // command handshake; the acknowledge returns once the holding register is free
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_seen <= command_arrived;
      command_acknowledge <= 1'b0;
    end else begin
      if (quiet | command_new) begin
        command_seen <= command_arrived;
      end
      if (~hold_valid) begin
        command_acknowledge <= command_seen;
      end
    end
  end

  // status of the partitions and the east band, sampled together
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      all_walk_idle <= 1'b0;
      all_drained <= 1'b0;
      egress_empty <= 1'b0;
    end else begin
      all_walk_idle <= &column_walk_idle;
      all_drained <= &column_drained;
      egress_empty <= egress_idle & (&column_egress_idle);
    end
  end

  // snapshot; the top counters are copied in the same cycle as the partitions copy theirs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snapshot_seen <= snapshot_arrived;
      snapshot_acknowledge <= 1'b0;
      ctl_snapshot <= 1'b0;
      snapshot_delay <= '0;
    end else begin
      if (quiet | snapshot_new) begin
        snapshot_seen <= snapshot_arrived;
      end
      if (~snapshot_busy) begin
        snapshot_acknowledge <= snapshot_seen;
      end
      ctl_snapshot <= snapshot_new;
      snapshot_delay <= {snapshot_delay[0], ctl_snapshot};
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_delay[1]) begin
      snapshot_counts <= counts;
    end
  end

  // the east band copies its own count one cycle after this pulse
  assign count_capture = snapshot_delay[0];

  // status word to the ring, sent again whenever the last one is acknowledged
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_toggle <= 1'b0;
    end else if (status_toggle == status_returned) begin
      status_toggle <= ~status_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n & (status_toggle == status_returned)) begin
      status_word <= {dropped, (phase == PHASE_IDLE) & ~hold_valid, discarded, hold_valid, phase};
    end
  end

endmodule
