// One 256 x 64 SRAM behind a clock gate of its own. The macro draws its clock
// pin's energy on every edge, enabled or not, so the gate passes only the
// edges of cycles in which the SRAM reads or writes (specification, section
// "Power"). The gate's enable is the chip enable itself: an edge with the chip
// enable low does nothing in the macro, so the gated SRAM holds its read data
// and contents exactly as the free-running one did. In scan shift the test
// enable opens the gate, as it opens every other gate.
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
