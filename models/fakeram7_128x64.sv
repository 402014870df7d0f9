// Simulation model of the fakeram7_128x64 macro
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] memory [128];

  // An enabled access with an unknown control or address makes every word unknown,
  // as a real macro gives no guarantee for any of them.
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
      for (int index = 0; index < 128; index++) begin
        memory[index] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
