// Reset synchronizer, active-low in, active-high synchronous reset out
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  // Scan mode drives reset from the port so that a test can control it directly
  assign reset = scan_mode ? !reset_n_in : !stage2;

endmodule
