// Slicer that turns an angle and a ring into the unit decision point in three cycles.
module beq_slicer (
  input             clk,
  input      [15:0] theta,
  input      [1:0]  ring,
  input      [1:0]  mode,        // the symbol's own, taken with its ring
  input      [15:0] cfg_phase0,
  input      [15:0] cfg_phase1,
  input      [15:0] cfg_phase2,
  output reg [15:0] cosine,
  output reg [15:0] sine
);

  // RING PHASE AND POINT COUNT
  // The point count is coded as 0, 1, 2, 3 for 4, 8, 12 and 16 points.
  function [1:0] points;
    input [1:0] mode;
    input [1:0] ring_index;
    begin
      if (mode == 2'd1)
        points = 2'd1;
      else if (ring_index == 2'd0)
        points = 2'd0;
      else if (ring_index == 2'd1)
        points = 2'd2;
      else
        points = 2'd3;
    end
  endfunction

  function [15:0] phase;
    input [1:0]  ring_index;
    input [15:0] phase0;
    input [15:0] phase1;
    input [15:0] phase2;
    begin
      if (ring_index == 2'd0)
        phase = phase0;
      else if (ring_index == 2'd1)
        phase = phase1;
      else
        phase = phase2;
    end
  endfunction

  // POINT INDEX
  wire [15:0] phase_a = phase(ring, cfg_phase0, cfg_phase1, cfg_phase2);
  wire [1:0]  count_a = points(mode, ring);
  wire [15:0] relative = theta - phase_a;

  wire [15:0] near4 = relative + 16'd8192;
  wire [15:0] near8 = relative + 16'd4096;
  wire [15:0] near16 = relative + 16'd2048;
  wire [19:0] scaled12 = {1'b0, relative, 3'b000} + {2'b00, relative, 2'b00} + 20'h08000;
  wire [3:0]  near12 = (scaled12[19:16] == 4'd12) ? 4'd0 : scaled12[19:16];

  reg  [3:0]  index;

  always @(*) begin
    case (count_a)
      2'd0:    index = {2'b00, near4[15:14]};
      2'd1:    index = {1'b0, near8[15:13]};
      2'd2:    index = near12;
      default: index = near16[15:12];
    endcase
  end

  // The phase and point count that chose the index also form the angle, so that a
  // phase write between the two stages cannot split one decision.
  reg  [3:0]  index_q;
  reg  [1:0]  count_q;
  reg  [15:0] phase_q;

  always @(posedge clk) begin
    index_q <= index;
    count_q <= count_a;
    phase_q <= phase_a;
  end

  // POINT ANGLE
  // Twelve-point angles are floor(65536 k / 12 + 1/2); the others are exact.
  reg  [15:0] step12;

  always @(*) begin
    case (index_q)
      4'd1:    step12 = 16'd5461;
      4'd2:    step12 = 16'd10923;
      4'd3:    step12 = 16'd16384;
      4'd4:    step12 = 16'd21845;
      4'd5:    step12 = 16'd27307;
      4'd6:    step12 = 16'd32768;
      4'd7:    step12 = 16'd38229;
      4'd8:    step12 = 16'd43691;
      4'd9:    step12 = 16'd49152;
      4'd10:   step12 = 16'd54613;
      4'd11:   step12 = 16'd60075;
      default: step12 = 16'd0;
    endcase
  end

  reg  [15:0] offset;

  always @(*) begin
    case (count_q)
      2'd0:    offset = {index_q[1:0], 14'd0};
      2'd1:    offset = {index_q[2:0], 13'd0};
      2'd2:    offset = step12;
      default: offset = {index_q, 12'd0};
    endcase
  end

  wire [15:0] angle = phase_q + offset + 16'd32;

  reg  [9:0]  table_angle;

  always @(posedge clk) begin
    table_angle <= angle[15:6];
  end

  // SINE AND COSINE
  wire [14:0] table_low;
  wire [14:0] table_high;

  beq_sine_table u_table (
    .index  (table_angle[7:0]),
    .sine   (table_low),
    .cosine (table_high)
  );

  wire [15:0] low = {1'b0, table_low};
  wire [15:0] high = {1'b0, table_high};

  always @(posedge clk) begin
    case (table_angle[9:8])
      2'd0: begin
        sine <= low;
        cosine <= high;
      end
      2'd1: begin
        sine <= high;
        cosine <= -low;
      end
      2'd2: begin
        sine <= -low;
        cosine <= -high;
      end
      default: begin
        sine <= -high;
        cosine <= low;
      end
    endcase
  end

endmodule
