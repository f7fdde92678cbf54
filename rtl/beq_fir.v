// Complex FIR that reads one tap group per cycle and rounds each symbol to 12 bits.
module beq_fir #(
  parameter NTAPS = 12
) (
  input                         clk,
  input                         rst_n,
  input                         scan_en,
  input                         start,
  input                         mode,
  input                         first,
  input      [5:0]              beam,
  output reg [1:0]              tap_group,
  input      [NTAPS/4*24-1:0]   taps,
  input      [NTAPS*20-1:0]     line,
  output reg                    y_valid,
  output reg [11:0]             y_i,
  output reg [11:0]             y_q,
  output reg                    y_mode,
  output reg                    y_first,
  output reg [5:0]              y_beam
);

  localparam GROUP = NTAPS / 4;

  // GROUP SEQUENCE
  reg        reading;
  reg        summing;
  reg        summing_first;
  reg        summing_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      tap_group <= 2'd0;
      summing <= 1'b0;
      summing_first <= 1'b0;
      summing_last <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        tap_group <= 2'd0;
      end else if (reading) begin
        reading <= (tap_group != 2'd3);
        tap_group <= tap_group + 2'd1;
      end
      summing <= reading;
      summing_first <= reading & (tap_group == 2'd0);
      summing_last <= reading & (tap_group == 2'd3);
      y_valid <= summing_last;
    end
  end

  // SYMBOL SIDEBAND
  // The sideband moves to a second register on the last read, because the
  // next symbol may start while this one is still being summed.
  reg        mode_q;
  reg        first_q;
  reg  [5:0] beam_q;

  always @(posedge clk) begin
    if (start) begin
      mode_q <= mode;
      first_q <= first;
      beam_q <= beam;
    end
    if (reading & (tap_group == 2'd3)) begin
      y_mode <= mode_q;
      y_first <= first_q;
      y_beam <= beam_q;
    end
  end

  // PRODUCTS
  wire gated_clk;

  beq_clock_gate u_gate (
    .clk         (clk),
    .enable      (reading | summing),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  wire [GROUP*20-1:0] samples = line[tap_group * GROUP * 20 +: GROUP * 20];

  reg  signed [22:0] product_r [0:GROUP-1];
  reg  signed [22:0] product_i [0:GROUP-1];

  integer tap;
  integer term;

  always @(posedge gated_clk) begin
    for (tap = 0; tap < GROUP; tap = tap + 1) begin
      product_r[tap] <= $signed(taps[tap*24 +: 12]) * $signed(samples[tap*20 +: 10]) - $signed(taps[tap*24+12 +: 12]) * $signed(samples[tap*20+10 +: 10]);
      product_i[tap] <= $signed(taps[tap*24 +: 12]) * $signed(samples[tap*20+10 +: 10]) + $signed(taps[tap*24+12 +: 12]) * $signed(samples[tap*20 +: 10]);
    end
  end

  // ACCUMULATE AND ROUND
  // The rounding half of 2^10 is the starting value of the sum.
  reg  signed [26:0] acc_r;
  reg  signed [26:0] acc_i;
  reg  signed [26:0] sum_r;
  reg  signed [26:0] sum_i;

  always @(*) begin
    sum_r = summing_first ? 27'sd512 : acc_r;
    sum_i = summing_first ? 27'sd512 : acc_i;
    for (term = 0; term < GROUP; term = term + 1) begin
      sum_r = sum_r + product_r[term];
      sum_i = sum_i + product_i[term];
    end
  end

  always @(posedge gated_clk) begin
    acc_r <= sum_r;
    acc_i <= sum_i;
  end

  function [11:0] saturate;
    input signed [16:0] value;
    begin
      if (value > 17'sd2047)
        saturate = 12'h7ff;
      else if (value < -17'sd2048)
        saturate = 12'h800;
      else
        saturate = value[11:0];
    end
  endfunction

  always @(posedge clk) begin
    if (summing_last) begin
      y_i <= saturate(sum_r[26:10]);
      y_q <= saturate(sum_i[26:10]);
    end
  end

endmodule
