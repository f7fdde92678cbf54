// LMS updater that adds the rounded, scaled correction e conj(x) to one tap group per cycle.
module beq_lms #(
  parameter NTAPS = 12
) (
  input                         clk,
  input                         rst_n,
  input                         scan_en,
  input                         start,
  input                         enable,
  input                         e_valid,
  input      [11:0]             e_i,
  input      [11:0]             e_q,
  input      [2:0]              e_step,
  input      [NTAPS*20+39:0]    line,       // delay line from position 6
  output reg [1:0]              tap_group,
  input      [NTAPS/4*36-1:0]   taps,
  output reg                    write,
  output     [NTAPS/4*36-1:0]   data
);

  localparam GROUP = NTAPS / 4;

  // ERROR QUEUE
  // The error of symbol n waits here until slot n + 4, and a slot may start
  // long after the errors of the three symbols before it have arrived.
  reg  [1:0]  write_pointer;
  reg  [1:0]  read_pointer;
  reg  [26:0] queue [0:3];

  always @(posedge clk) begin
    if (e_valid)
      queue[write_pointer] <= {e_step, e_q, e_i};
  end

  // GROUP SEQUENCE
  reg        producing;
  reg  [1:0] product_group;
  reg        enable_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      producing <= 1'b0;
      product_group <= 2'd0;
      enable_q <= 1'b0;
      write <= 1'b0;
      tap_group <= 2'd0;
    end else begin
      if (e_valid)
        write_pointer <= write_pointer + 2'd1;
      if (producing & (product_group == 2'd3))
        read_pointer <= read_pointer + 2'd1;
      if (start) begin
        producing <= 1'b1;
        product_group <= 2'd0;
        enable_q <= enable;
      end else if (producing) begin
        producing <= (product_group != 2'd3);
        product_group <= product_group + 2'd1;
      end
      write <= producing & enable_q;
      tap_group <= product_group;
    end
  end

  // CORRECTION PRODUCTS
  // Groups 0 and 1 are taken before the slot shifts the delay line, so they
  // sit two positions nearer the input than groups 2 and 3.
  wire [26:0] entry = queue[read_pointer];
  wire signed [11:0] error_r = entry[11:0];
  wire signed [11:0] error_i = entry[23:12];

  reg  [GROUP*20-1:0] samples;

  always @(*) begin
    case (product_group)
      2'd0:    samples = line[0 +: GROUP*20];
      2'd1:    samples = line[GROUP*20 +: GROUP*20];
      2'd2:    samples = line[(2*GROUP+2)*20 +: GROUP*20];
      default: samples = line[(3*GROUP+2)*20 +: GROUP*20];
    endcase
  end

  wire gated_clk;

  beq_clock_gate u_gate (
    .clk         (clk),
    .enable      (producing & enable_q),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // The step exponent moves with the products, because the next slot may
  // read another queue entry while this one is still being added. The
  // correction is shifted by the exponent plus two, that is by 10 to 17.
  reg  [2:0] step;

  always @(posedge gated_clk) begin
    step <= entry[26:24];
  end

  wire [4:0] shift = {2'b01, step} + 5'd2;

  genvar tap;
  generate
    for (tap = 0; tap < GROUP; tap = tap + 1) begin : g_tap
      wire signed [9:0]  sample_r = samples[tap*20 +: 10];
      wire signed [9:0]  sample_i = samples[tap*20+10 +: 10];

      reg  signed [22:0] correction_r;
      reg  signed [22:0] correction_i;

      always @(posedge gated_clk) begin
        correction_r <= error_r * sample_r + error_i * sample_i;
        correction_i <= error_i * sample_r - error_r * sample_i;
      end

      // TAP ACCUMULATE
      // Rounding half up adds the bit just below the shift as a carry.
      wire signed [22:0] shifted_r = correction_r >>> shift;
      wire signed [22:0] shifted_i = correction_i >>> shift;
      wire               round_r = correction_r[shift - 5'd1];
      wire               round_i = correction_i[shift - 5'd1];
      wire signed [17:0] tap_r = taps[tap*36 +: 18];
      wire signed [17:0] tap_i = taps[tap*36+18 +: 18];
      wire signed [18:0] sum_r = tap_r + $signed(shifted_r[12:0]) + $signed({18'd0, round_r});
      wire signed [18:0] sum_i = tap_i + $signed(shifted_i[12:0]) + $signed({18'd0, round_i});

      assign data[tap*36 +: 18] = (sum_r[18] != sum_r[17]) ? {sum_r[18], {17{~sum_r[18]}}} : sum_r[17:0];
      assign data[tap*36+18 +: 18] = (sum_i[18] != sum_i[17]) ? {sum_i[18], {17{~sum_i[18]}}} : sum_i[17:0];
    end
  endgenerate

endmodule
