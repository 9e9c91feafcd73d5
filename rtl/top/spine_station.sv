module spine_station
  import fbb_pkg::*;
(
  input  logic                               clk,
  input  logic                               ring_clk,

  // core reset
  input  logic                               rst_n,
  output logic                               partition_rst_n,

  // ring reset chain, south row eastward and north row westward
  input  logic                               south_ring_rst_n_in,
  output logic                               south_ring_rst_n,
  input  logic                               north_ring_rst_n_in,
  output logic                               north_ring_rst_n,

  // ingress
  input  logic [1:0][1:0]                    ing_valid_in,
  input  logic [1:0][1:0][OFFSET_BITS-1:0]   ing_offset_in,
  output logic [1:0][1:0]                    ing_valid,
  output logic [1:0][1:0][OFFSET_BITS-1:0]   ing_offset,
  input  logic [1:0][1:0]                    ing_credit_in,
  output logic [1:0][1:0]                    ing_credit,

  // egress
  input  logic [1:0][3:0]                    egr_valid_in,
  input  logic [1:0][3:0][OFFSET_BITS-1:0]   egr_offset_in,
  output logic [1:0][3:0]                    egr_count,
  output logic [1:0][3:0]                    egr_valid,
  output logic [1:0][3:0][OFFSET_BITS-1:0]   egr_offset,
  input  logic [1:0][3:0]                    egr_credit_in,
  output logic [1:0][3:0]                    egr_credit,

  // control and status
  input  logic                               ctl_clear_in,
  input  logic                               ctl_drain_in,
  input  logic                               ctl_sweep_in,
  input  logic                               ctl_snapshot_in,
  output logic                               ctl_clear,
  output logic                               ctl_drain,
  output logic                               ctl_sweep,
  output logic                               ctl_snapshot,
  input  logic [1:0]                         sts_drained_in,
  input  logic [1:0]                         sts_walk_idle_in,
  output logic                               drained,
  output logic                               walk_idle,
  output logic                               egress_idle
);

  logic reset_n;

  logic [1:0][3:0]                  tail_column;
  logic [1:0][3:0]                  tail_column_next;
  logic [1:0][3:0]                  column_valid;
  logic [1:0][3:0][OFFSET_BITS-1:0] column_offset;
  logic                             egress_busy;

  // reset stages; the station's own registers release with the partitions
  always_ff @(posedge clk) begin
    partition_rst_n <= rst_n;
    reset_n <= partition_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    south_ring_rst_n <= south_ring_rst_n_in;
    north_ring_rst_n <= north_ring_rst_n_in;
  end

  // Each partition offers its IDs packed onto ports 0 to n-1, straight from
  // its output register. The station turns them to the columns of the
  // partition's egress queue, so that the queue at the far end of the spine
  // writes them with no logic behind the wire. The station follows the
  // queue's tail column, which moves only with these writes. Both copies
  // leave the core reset in the same cycle, at column 0.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      column_valid[side] = '0;
      column_offset[side] = '0;
      tail_column_next[side] = tail_column[side];
      for (int port = 0; port < 4; port++) begin
        for (int tail = 0; tail < 4; tail++) begin
          column_valid[side][(tail + port) % 4] = column_valid[side][(tail + port) % 4]
                                                | (egr_valid_in[side][port] & tail_column[side][tail]);
          column_offset[side][(tail + port) % 4] = column_offset[side][(tail + port) % 4]
                                                 | (egr_offset_in[side][port] & {OFFSET_BITS{tail_column[side][tail]}});
        end
        if (egr_valid_in[side][port]) begin
          tail_column_next[side] = {tail_column_next[side][2:0], tail_column_next[side][3]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ing_valid <= '0;
      ing_credit <= '0;
      egr_count <= '0;
      egr_valid <= '0;
      tail_column <= {2{4'b0001}};
      egr_credit <= '0;
      ctl_clear <= 1'b0;
      ctl_drain <= 1'b0;
      ctl_sweep <= 1'b0;
      ctl_snapshot <= 1'b0;
      drained <= 1'b0;
      walk_idle <= 1'b0;
      egress_busy <= 1'b0;
      egress_idle <= 1'b0;
    end else begin
      ing_valid <= ing_valid_in;
      ing_credit <= ing_credit_in;
      egr_count <= egr_valid_in;
      egr_valid <= column_valid;
      tail_column <= tail_column_next;
      egr_credit <= egr_credit_in;
      ctl_clear <= ctl_clear_in;
      ctl_drain <= ctl_drain_in;
      ctl_sweep <= ctl_sweep_in;
      ctl_snapshot <= ctl_snapshot_in;
      drained <= &sts_drained_in;
      walk_idle <= &sts_walk_idle_in;
      // the idle flag keeps its own copy, so the egress registers drive only the wire east
      egress_busy <= |egr_valid_in;
      egress_idle <= ~egress_busy;
    end
  end

  always_ff @(posedge clk) begin
    ing_offset <= ing_offset_in;
    egr_offset <= column_offset;
  end

endmodule
