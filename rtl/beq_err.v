// Error unit that forms the constant-modulus or decision-directed error of each soft symbol.
module beq_err (
  input             clk,
  input             rst_n,
  input             y_valid,
  input      [11:0] y_i,
  input      [11:0] y_q,
  input             y_mode,         // 1 for decision directed
  input      [1:0]  cfg_mode,
  input      [15:0] cfg_cma_r,
  input      [3:0]  cfg_step_cma,
  input      [3:0]  cfg_step_dd,
  input      [10:0] cfg_radius0,
  input      [10:0] cfg_radius1,
  input      [10:0] cfg_radius2,
  input      [23:0] cfg_thresh0,
  input      [23:0] cfg_thresh1,
  input      [15:0] cfg_phase0,
  input      [15:0] cfg_phase1,
  input      [15:0] cfg_phase2,
  output reg        e_valid,
  output reg [11:0] e_i,
  output reg [11:0] e_q,
  output reg [2:0]  e_step
);

  // SATURATION TO 12 BITS
  function [11:0] saturate;
    input signed [15:0] value;
    begin
      if (value > 16'sd2047)
        saturate = 12'h7ff;
      else if (value < -16'sd2048)
        saturate = 12'h800;
      else
        saturate = value[11:0];
    end
  endfunction

  // STAGE CONTROL
  // A symbol enters with y_valid and leaves eight cycles later. The stages
  // hold no enable, because symbols are at least four cycles apart.
  reg  [7:1] valid_q;
  reg  [7:1] dd_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 7'd0;
      e_valid <= 1'b0;
    end else begin
      valid_q <= {valid_q[6:1], y_valid};
      e_valid <= valid_q[7];
    end
  end

  always @(posedge clk) begin
    dd_q <= {dd_q[6:1], y_mode};
  end

  // POWER
  wire signed [11:0] yr = y_i;
  wire signed [11:0] yi = y_q;
  wire signed [23:0] square_r = yr * yr;
  wire signed [23:0] square_i = yi * yi;

  reg  [23:0] power_q;

  always @(posedge clk) begin
    power_q <= square_r + square_i;
  end

  // RING AND MODULUS
  // Thresholds are squared sums of radii, so the power is compared at four times its value.
  wire [25:0] power4 = {power_q, 2'b00};
  wire        above0 = power4 >= {2'b00, cfg_thresh0};
  wire        above1 = power4 >= {2'b00, cfg_thresh1};

  reg  [1:0]  ring;

  always @(*) begin
    case (cfg_mode)
      2'd2:    ring = {1'b0, above0};
      2'd3:    ring = {1'b0, above0} + {1'b0, above1};
      default: ring = 2'd0;
    endcase
  end

  reg  [10:0] radius;

  always @(*) begin
    case (ring)
      2'd0:    radius = cfg_radius0;
      2'd1:    radius = cfg_radius1;
      default: radius = cfg_radius2;
    endcase
  end

  wire signed [24:0] distance = $signed({3'b000, cfg_cma_r, 6'd0}) - $signed({1'b0, power_q}) + 25'sd256;
  wire signed [15:0] modulus_full = distance[24:9];
  wire        [11:0] modulus = saturate(modulus_full);

  // The multiplier operand carries the ring radius for a decision and the
  // modulus term for a constant-modulus error, which never need it together.
  // The symbol's mode travels with its ring, because a register write may land
  // while the symbol is in flight, and the slicer must decide with the mode that
  // chose the ring.
  reg  [1:0]  ring_q [2:4];
  reg  [1:0]  mode_q [2:4];
  reg  [11:0] factor_q [2:7];

  always @(posedge clk) begin
    ring_q[2] <= ring;
    ring_q[3] <= ring_q[2];
    ring_q[4] <= ring_q[3];
    mode_q[2] <= cfg_mode;
    mode_q[3] <= mode_q[2];
    mode_q[4] <= mode_q[3];
    factor_q[2] <= dd_q[1] ? {1'b0, radius} : modulus;
    factor_q[3] <= factor_q[2];
    factor_q[4] <= factor_q[3];
    factor_q[5] <= factor_q[4];
    factor_q[6] <= factor_q[5];
    factor_q[7] <= factor_q[6];
  end

  // ANGLE AND DECISION POINT
  wire [15:0] theta;
  wire [15:0] cosine;
  wire [15:0] sine;

  beq_cordic u_cordic (
    .clk   (clk),
    .y_i   (y_i),
    .y_q   (y_q),
    .theta (theta)
  );

  beq_slicer u_slicer (
    .clk        (clk),
    .theta      (theta),
    .ring       (ring_q[4]),
    .mode       (mode_q[4]),
    .cfg_phase0 (cfg_phase0),
    .cfg_phase1 (cfg_phase1),
    .cfg_phase2 (cfg_phase2),
    .cosine     (cosine),
    .sine       (sine)
  );

  // SYMBOL HOLD
  // The filter output still holds this symbol three cycles after it entered.
  reg  [11:0] hold_i;
  reg  [11:0] hold_q;

  always @(posedge clk) begin
    if (valid_q[3]) begin
      hold_i <= y_i;
      hold_q <= y_q;
    end
  end

  // ERROR
  // Both errors are (factor * operand + bias) >> 14. The constant-modulus operand is y * 32,
  // so its rounding at 2^-9 lines up with the decision rounding at 2^-14. The decision
  // itself needs no saturation, because a radius below 2^11 times a table value of at
  // most 2^14 always rounds into 12 bits.
  wire        dd = dd_q[7];
  wire signed [11:0] factor = factor_q[7];
  wire signed [16:0] operand_r = dd ? {cosine[15], cosine} : {hold_i, 5'd0};
  wire signed [16:0] operand_i = dd ? {sine[15], sine} : {hold_q, 5'd0};
  wire signed [29:0] bias_r = dd ? 30'sd8192 - {{4{hold_i[11]}}, hold_i, 14'd0} : 30'sd8192;
  wire signed [29:0] bias_i = dd ? 30'sd8192 - {{4{hold_q[11]}}, hold_q, 14'd0} : 30'sd8192;
  wire signed [29:0] sum_r = factor * operand_r + bias_r;
  wire signed [29:0] sum_i = factor * operand_i + bias_i;
  wire signed [15:0] error_r = sum_r[29:14];
  wire signed [15:0] error_i = sum_i[29:14];

  always @(posedge clk) begin
    e_i <= saturate(error_r);
    e_q <= saturate(error_i);
    e_step <= dd ? cfg_step_dd[2:0] : cfg_step_cma[2:0];
  end

endmodule
