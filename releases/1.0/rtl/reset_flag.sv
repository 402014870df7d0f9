// Core-in-reset flag on the fabric clock

module reset_flag (
  input  logic clk,
  input  logic reset_n_in,
  output logic flag
);

  logic stage1;
  logic stage2;

  // Set at once by the core reset, released through two fabric edges. These
  // are the block's only asynchronous flops, so a core reset pulse shorter
  // than a fabric period is still seen.
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // The set is asynchronous to the fabric clock
  sync_2ff #(
    .WIDTH(1)
  ) flag_sync (
    .clk(clk),
    .data_in(stage2),
    .data_out(flag)
  );

endmodule
