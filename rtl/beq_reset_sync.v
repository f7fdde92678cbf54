// Reset synchronizer with asynchronous assertion and two-flop release.
module beq_reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  reg stage1_q;
  reg stage2_q;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan shift drives the reset straight from the port, so the flops behind it stay controllable.
  assign rst_n_out = test_mode ? rst_n_in : stage2_q;

endmodule
