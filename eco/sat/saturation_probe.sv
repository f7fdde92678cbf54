`timescale 1ns/1ps
// Probe on the register file's saturation flag, for runs of the bench outside sign-off.
module beq_saturation_probe (
  input       clk,
  input       rst_n,
  input       sat_set,
  input [5:0] sat_beam,
  input       sat_clear,
  input       sat_flag_q,
  input [5:0] sat_beam_q
);

  int         meetings = 0;
  int         failures = 0;
  bit         pending = 1'b0;
  logic [5:0] pending_beam;

  // A set and a clear in one cycle must leave the flag set with that set's beam.
  always @(posedge clk) begin
    #1;
    if (pending && rst_n) begin
      if (sat_flag_q !== 1'b1 || sat_beam_q !== pending_beam) begin
        failures++;
        $display("PROBE ERROR at time %0t: a set of beam %0d met a clear, and SATURATED holds flag %b beam %0d", $time,
                 pending_beam, sat_flag_q, sat_beam_q);
      end
    end
    pending = 1'b0;
  end

  always @(negedge clk) begin
    if (rst_n && sat_set === 1'b1 && sat_clear === 1'b1) begin
      meetings++;
      pending = 1'b1;
      pending_beam = sat_beam;
    end
  end

  final begin
    if (meetings > 0 && failures == 0)
      $display("PROBE PASS %0d set and clear meetings, each left the flag set with the set's beam", meetings);
    else
      $display("PROBE FAIL %0d set and clear meetings, %0d wrong", meetings, failures);
  end

endmodule

bind beq_regs beq_saturation_probe u_saturation_probe (
  .clk        (clk),
  .rst_n      (rst_n),
  .sat_set    (sat_set),
  .sat_beam   (sat_beam),
  .sat_clear  (sat_clear),
  .sat_flag_q (sat_flag_q),
  .sat_beam_q (sat_beam_q)
);
