module sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clk;

  // The SRAM is charged for every edge at its clock pin, enabled or not, so
  // only the edges of cycles that read or write reach it.
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(chip_enable),
    .test_enable(test_enable),
    .gated_clk(ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk(ram_clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
