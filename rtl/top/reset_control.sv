module reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic core_reset_echo,
  output logic station_rst_n,
  output logic block_rst_n,
  output logic core_in_reset,
  output logic core_reset_shown
);

  // The flag outlasts the reset by this many cycles, so that after a reset
  // that begins just as the flag of the last one falls, the ring node's echo
  // of that fall cannot release the new flag before the node has seen it.
  localparam int FLAG_TAIL_CYCLES = 10;

  logic synced_n;
  logic settled_n;
  logic in_reset;
  logic [3:0] flag_tail;

  synchronizer u_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(synced_n)
  );

  // the ring node's view of the flag
  synchronizer u_echo_sync (
    .clk(clk),
    .async_in(core_reset_echo),
    .sync_out(core_reset_shown)
  );

  assign in_reset = ~(synced_n & station_rst_n & block_rst_n & settled_n);

  // The flag stays up after the reset until the ring node has shown it, so
  // that a reset of any length sets STATUS.core_reset.
  always_ff @(posedge clk) begin
    station_rst_n <= synced_n;
    block_rst_n <= station_rst_n;
    settled_n <= block_rst_n;
    if (in_reset) begin
      flag_tail <= 4'(FLAG_TAIL_CYCLES);
    end else if (flag_tail != '0) begin
      flag_tail <= flag_tail - 4'd1;
    end
    core_in_reset <= in_reset | (core_in_reset & (~core_reset_shown | (flag_tail != '0)));
  end

endmodule
