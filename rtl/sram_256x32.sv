// Lookup SRAM, one fakeram7_256x32 macro
module sram_256x32 (
  input  logic clk,
  input  logic test_enable,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Clock gate
  // The macro's clock pin draws the same energy on every edge, enabled or not,
  // so its clock runs only in cycles with the chip enable high.
  logic macro_clock;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(chip_enable),
    .test_enable(test_enable),
    .gated_clk(macro_clock)
  );

  fakeram7_256x32 u_macro (
    .clk(macro_clock),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
