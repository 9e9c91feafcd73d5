module top_ring_node
  import fbb_pkg::*;
#(
  // registers that the ring reset passes from ring_rst_n_tap to the last
  // partition's ring_rst_n
  parameter int RESET_CHAIN_STAGES = 8
)
(
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  output logic                      ring_rst_n_tap,

  input  logic                      ring_in_valid,
  input  logic                      ring_in_write,
  input  logic                      ring_in_ack,
  input  logic [3:0]                ring_in_hop,
  input  logic [3:0]                ring_in_reg,
  input  logic [RING_DATA_BITS-1:0] ring_in_data,
  output logic                      ring_out_valid,
  output logic                      ring_out_write,
  output logic                      ring_out_ack,
  output logic [3:0]                ring_out_hop,
  output logic [3:0]                ring_out_reg,
  output logic [RING_DATA_BITS-1:0] ring_out_data,

  input  logic                      core_in_reset,
  output logic                      core_reset_echo,

  output logic                      command_toggle,
  output logic [1:0]                command_code,
  output logic [ID_BITS-1:0]        command_base,
  input  logic                      command_acknowledge,

  output logic                      snapshot_toggle,
  input  logic                      snapshot_acknowledge,
  input  logic [2:0][31:0]          snapshot_counts,

  input  logic                      status_toggle,
  input  logic [6:0]                status_word,
  output logic                      status_acknowledge
);

  localparam logic [3:0] REG_PASS_BASE = 4'd0;
  localparam logic [3:0] REG_COMMAND = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_SNAPSHOT = 4'd3;
  localparam logic [3:0] REG_IDS_ACCEPTED = 4'd4;
  localparam logic [3:0] REG_IDS_DROPPED = 4'd5;
  localparam logic [3:0] REG_IDS_EMITTED = 4'd6;

  // done set, everything else clear
  localparam logic [6:0] STATUS_RESET = 7'b0100000;

  // The last partition's ring node leaves the reset RESET_CHAIN_STAGES edges
  // after this node, and a snapshot performed at edge W loads the copies at
  // edge W + 3 at the earliest: snapshots wait until W + 3 comes after it.
  localparam int PASS_EDGES = RESET_CHAIN_STAGES - 3;

  logic synced_n;
  logic node_reset;
  logic [PASS_EDGES-1:0] reset_passing;
  logic ring_ready;
  logic core_reset;
  logic core_settling;
  logic acks_forced;
  logic core_held;
  logic command_returned;
  logic snapshot_returned;
  logic status_arrived;

  logic [ID_BITS-1:0]    pass_base;
  logic [1:0]            command;
  logic                  refused;
  logic [2:0][31:0]      counts;
  logic [6:0]            core_status;
  logic                  snapshot_seen;
  logic                  status_seen;

  logic                      command_outstanding;
  logic                      command_owned;
  logic                      command_pending;
  logic [1:0]                pending_code;
  logic [ID_BITS-1:0]        pending_base;
  logic                      snapshot_outstanding;
  logic                      snapshot_owned;
  logic                      snapshot_pending;

  logic                      hit;
  logic                      access;
  logic                      write;
  logic                      command_write;
  logic                      snapshot_write;
  logic                      command_refused;
  logic                      snapshot_refused;
  logic                      performed;
  logic                      busy;
  logic                      snapshot_busy;
  logic [RING_DATA_BITS-1:0] status;
  logic [RING_DATA_BITS-1:0] read_value;

  // ring reset, synchronized once for the whole ring
  synchronizer u_reset_sync (
    .clk(ring_clk),
    .async_in(ring_rst_n),
    .sync_out(synced_n)
  );

  always_ff @(posedge ring_clk) begin
    node_reset <= ~synced_n;
  end

  assign ring_rst_n_tap = synced_n;

  // every partition's copies can load from the edge at which this reads 1
  always_ff @(posedge ring_clk) begin
    if (node_reset) begin
      reset_passing <= '0;
    end else begin
      reset_passing <= {reset_passing[PASS_EDGES-2:0], 1'b1};
    end
  end

  assign ring_ready = reset_passing[PASS_EDGES-1];

  // crossings from the core
  synchronizer u_core_reset_sync (
    .clk(ring_clk),
    .async_in(core_in_reset),
    .sync_out(core_reset)
  );

  // Sent back from the synchronizer itself: a command write can flip the
  // toggle only at the edge after core_reset falls, so the core sees the
  // fall first.
  assign core_reset_echo = core_reset;

  synchronizer u_command_sync (
    .clk(ring_clk),
    .async_in(command_acknowledge),
    .sync_out(command_returned)
  );

  synchronizer u_snapshot_sync (
    .clk(ring_clk),
    .async_in(snapshot_acknowledge),
    .sync_out(snapshot_returned)
  );

  synchronizer u_status_sync (
    .clk(ring_clk),
    .async_in(status_toggle),
    .sync_out(status_arrived)
  );

  // A core reset forces both toggles to 0. The node shows the core reset,
  // and refuses writes, until both acknowledges have come back to 0 as well,
  // so that the first write after it finds no handshake open.
  assign acks_forced = ~command_returned & ~snapshot_returned & ~snapshot_seen;

  always_ff @(posedge ring_clk) begin
    if (core_reset) begin
      core_settling <= 1'b1;
    end else if (acks_forced) begin
      core_settling <= 1'b0;
    end
  end

  assign core_held = core_reset | (core_settling & ~acks_forced);

  // Either reset leaves both handshakes running and clears only the ring's
  // claim on them, so busy reads 0 while a command from before the reset may
  // still wait for the core. A write taken then waits in a pending register.
  assign command_outstanding = command_toggle ^ command_returned;
  assign snapshot_outstanding = snapshot_toggle ^ snapshot_seen;
  assign busy = command_owned & (command_pending | command_outstanding);
  assign snapshot_busy = snapshot_owned & (snapshot_pending | snapshot_outstanding);

  // flit decode
  assign hit = ring_in_valid & (ring_in_hop == 4'd0);
  assign access = hit & ~ring_in_ack & ~node_reset;
  assign write = access & ring_in_write;
  assign command_write = write & (ring_in_reg == REG_COMMAND);
  assign snapshot_write = write & (ring_in_reg == REG_SNAPSHOT);
  assign command_refused = command_write & (busy | command_pending | core_held);
  assign snapshot_refused = snapshot_write & (snapshot_busy | snapshot_pending | core_held | ~ring_ready);
  assign performed = access & ~command_refused & ~snapshot_refused;

  // the core fields read as idle and done from the read that shows core_reset
  assign status = core_held ? {21'd0, STATUS_RESET[6], snapshot_busy, STATUS_RESET[5], 1'b1, refused, busy,
                                STATUS_RESET[4:0]}
                             : {21'd0, core_status[6], snapshot_busy, core_status[5], 1'b0, refused, busy,
                                core_status[4:0]};

  always_comb begin
    case (ring_in_reg)
      REG_PASS_BASE: read_value = pass_base;
      REG_COMMAND: read_value = {30'd0, command};
      REG_STATUS: read_value = status;
      REG_IDS_ACCEPTED: read_value = counts[0];
      REG_IDS_DROPPED: read_value = counts[1];
      REG_IDS_EMITTED: read_value = counts[2];
      default: read_value = '0;
    endcase
  end

  // flit register
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid & ~node_reset;
    ring_out_write <= ring_in_write;
    ring_out_ack <= ring_in_ack | performed;
    ring_out_hop <= hit ? 4'd15 : ring_in_hop - 4'd1;
    ring_out_reg <= ring_in_reg;
    ring_out_data <= (access & ~ring_in_write) ? read_value : ring_in_data;
  end

  // node registers
  always_ff @(posedge ring_clk) begin
    if (node_reset) begin
      pass_base <= '0;
      command <= '0;
      refused <= 1'b0;
      counts <= '0;
    end else begin
      if (write & (ring_in_reg == REG_PASS_BASE)) begin
        pass_base <= ring_in_data;
      end
      if (command_write & ~command_refused) begin
        command <= ring_in_data[1:0];
      end
      if (command_refused | snapshot_refused) begin
        refused <= 1'b1;
      end else if (write & (ring_in_reg == REG_STATUS) & ring_in_data[6]) begin
        refused <= 1'b0;
      end
      if (snapshot_returned != snapshot_seen) begin
        counts <= snapshot_counts;
      end
    end
  end

  // the core's status copy keeps loading through a ring reset, so that it is
  // current when the first flit may enter; a core reset sets the reset status
  always_ff @(posedge ring_clk) begin
    if (core_reset) begin
      core_status <= STATUS_RESET;
    end else if (status_arrived != status_seen) begin
      core_status <= status_word;
    end
  end

  // Handshake requests. A core reset drops the pending writes and brings both
  // toggles to 0 while the core follows them without acting, which also
  // gives them their first value. A pending snapshot waits for ring_ready.
  always_ff @(posedge ring_clk) begin
    if (core_held) begin
      command_toggle <= 1'b0;
      command_pending <= 1'b0;
      snapshot_toggle <= 1'b0;
      snapshot_pending <= 1'b0;
    end else begin
      if (command_write & ~command_refused & command_outstanding) begin
        command_pending <= 1'b1;
      end else if (command_pending & ~command_outstanding) begin
        command_pending <= 1'b0;
      end
      if ((command_write & ~command_refused & ~command_outstanding)
          | (command_pending & ~command_outstanding)) begin
        command_toggle <= ~command_toggle;
      end
      if (snapshot_write & ~snapshot_refused & snapshot_outstanding) begin
        snapshot_pending <= 1'b1;
      end else if (snapshot_pending & ~snapshot_outstanding & ring_ready) begin
        snapshot_pending <= 1'b0;
      end
      if ((snapshot_write & ~snapshot_refused & ~snapshot_outstanding)
          | (snapshot_pending & ~snapshot_outstanding & ring_ready)) begin
        snapshot_toggle <= ~snapshot_toggle;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (node_reset | core_held) begin
      command_owned <= 1'b0;
      snapshot_owned <= 1'b0;
    end else begin
      if (command_write & ~command_refused) begin
        command_owned <= 1'b1;
      end
      if (snapshot_write & ~snapshot_refused) begin
        snapshot_owned <= 1'b1;
      end
    end
  end

  // held stable from the toggle until the core acknowledges, and kept through a ring reset
  always_ff @(posedge ring_clk) begin
    if (command_write & ~command_refused & command_outstanding) begin
      pending_code <= ring_in_data[1:0];
      pending_base <= pass_base;
    end
    if (command_write & ~command_refused & ~command_outstanding) begin
      command_code <= ring_in_data[1:0];
      command_base <= pass_base;
    end else if (command_pending & ~command_outstanding) begin
      command_code <= pending_code;
      command_base <= pending_base;
    end
  end

  always_ff @(posedge ring_clk) begin
    snapshot_seen <= snapshot_returned;
    status_seen <= status_arrived;
  end

  assign status_acknowledge = status_seen;

endmodule
