// Vectoring CORDIC that gives the angle of a soft symbol in four cycles.
module beq_cordic (
  input         clk,
  input  [11:0] y_i,
  input  [11:0] y_q,
  output [15:0] theta
);

  // Angles are floor(65536 atan(2^-i) / (2 pi) + 1/2). Register widths follow
  // the exhaustive range of every 12-bit input, and bits that no input can
  // change are not registered: x stays below 2^15, and the angle keeps a fixed
  // low bit from iteration 1 on (even, even, then odd at the end).

  // LEFT HALF-PLANE FOLD AND ITERATION 0
  wire        negative = y_i[11];
  wire [12:0] fold_i = negative ? -{y_i[11], y_i} : {y_i[11], y_i};
  wire [12:0] fold_q = negative ? -{y_q[11], y_q} : {y_q[11], y_q};
  wire [15:0] x0 = {1'b0, fold_i, 2'b00};
  wire [15:0] v0 = {fold_q[12], fold_q, 2'b00};

  wire [15:0] x1 = v0[15] ? x0 - v0 : x0 + v0;
  wire [15:0] v1 = v0[15] ? v0 + x0 : v0 - x0;

  reg  [14:2] x1_q;
  reg  [13:2] v1_q;
  reg  [1:0]  z1_q;

  always @(posedge clk) begin
    x1_q <= x1[14:2];
    v1_q <= v1[13:2];
    z1_q <= {negative ^ v0[15], v0[15]};
  end

  // ITERATIONS 1 TO 3
  wire [15:0] x1s = {1'b0, x1_q, 2'b00};
  wire [15:0] v1s = {{2{v1_q[13]}}, v1_q, 2'b00};
  wire [15:0] z1s = {z1_q, 14'h2000};

  wire [15:0] x2 = v1s[15] ? x1s - {v1s[15], v1s[15:1]} : x1s + {v1s[15], v1s[15:1]};
  wire [15:0] v2 = v1s[15] ? v1s + (x1s >> 1) : v1s - (x1s >> 1);
  wire [15:0] z2 = v1s[15] ? z1s - 16'd4836 : z1s + 16'd4836;

  wire [15:0] x3 = v2[15] ? x2 - {{2{v2[15]}}, v2[15:2]} : x2 + {{2{v2[15]}}, v2[15:2]};
  wire [15:0] v3 = v2[15] ? v2 + (x2 >> 2) : v2 - (x2 >> 2);
  wire [15:0] z3 = v2[15] ? z2 - 16'd2555 : z2 + 16'd2555;

  wire [15:0] x4 = v3[15] ? x3 - {{3{v3[15]}}, v3[15:3]} : x3 + {{3{v3[15]}}, v3[15:3]};
  wire [15:0] v4 = v3[15] ? v3 + (x3 >> 3) : v3 - (x3 >> 3);
  wire [15:0] z4 = v3[15] ? z3 - 16'd1297 : z3 + 16'd1297;

  reg  [14:0] x4_q;
  reg  [11:0] v4_q;
  reg  [15:1] z4_q;

  always @(posedge clk) begin
    x4_q <= x4[14:0];
    v4_q <= v4[11:0];
    z4_q <= z4[15:1];
  end

  // ITERATIONS 4 TO 6
  wire [15:0] x4s = {1'b0, x4_q};
  wire [15:0] v4s = {{4{v4_q[11]}}, v4_q};
  wire [15:0] z4s = {z4_q, 1'b0};

  wire [15:0] x5 = v4s[15] ? x4s - {{4{v4s[15]}}, v4s[15:4]} : x4s + {{4{v4s[15]}}, v4s[15:4]};
  wire [15:0] v5 = v4s[15] ? v4s + (x4s >> 4) : v4s - (x4s >> 4);
  wire [15:0] z5 = v4s[15] ? z4s - 16'd651 : z4s + 16'd651;

  wire [15:0] x6 = v5[15] ? x5 - {{5{v5[15]}}, v5[15:5]} : x5 + {{5{v5[15]}}, v5[15:5]};
  wire [15:0] v6 = v5[15] ? v5 + (x5 >> 5) : v5 - (x5 >> 5);
  wire [15:0] z6 = v5[15] ? z5 - 16'd326 : z5 + 16'd326;

  wire [15:0] x7 = v6[15] ? x6 - {{6{v6[15]}}, v6[15:6]} : x6 + {{6{v6[15]}}, v6[15:6]};
  wire [15:0] v7 = v6[15] ? v6 + (x6 >> 6) : v6 - (x6 >> 6);
  wire [15:0] z7 = v6[15] ? z6 - 16'd163 : z6 + 16'd163;

  reg  [14:0] x7_q;
  reg  [9:0]  v7_q;
  reg  [15:1] z7_q;

  always @(posedge clk) begin
    x7_q <= x7[14:0];
    v7_q <= v7[9:0];
    z7_q <= z7[15:1];
  end

  // ITERATIONS 7 TO 11
  // Iteration 11 needs only the sign of v, and iterations 10 and 11 leave x unused.
  wire [15:0] x7s = {1'b0, x7_q};
  wire [15:0] v7s = {{6{v7_q[9]}}, v7_q};
  wire [15:0] z7s = {z7_q, 1'b0};

  wire [15:0] x8 = v7s[15] ? x7s - {{7{v7s[15]}}, v7s[15:7]} : x7s + {{7{v7s[15]}}, v7s[15:7]};
  wire [15:0] v8 = v7s[15] ? v7s + (x7s >> 7) : v7s - (x7s >> 7);
  wire [15:0] z8 = v7s[15] ? z7s - 16'd81 : z7s + 16'd81;

  wire [15:0] x9 = v8[15] ? x8 - {{8{v8[15]}}, v8[15:8]} : x8 + {{8{v8[15]}}, v8[15:8]};
  wire [15:0] v9 = v8[15] ? v8 + (x8 >> 8) : v8 - (x8 >> 8);
  wire [15:0] z9 = v8[15] ? z8 - 16'd41 : z8 + 16'd41;

  wire [15:0] x10 = v9[15] ? x9 - {{9{v9[15]}}, v9[15:9]} : x9 + {{9{v9[15]}}, v9[15:9]};
  wire [15:0] v10 = v9[15] ? v9 + (x9 >> 9) : v9 - (x9 >> 9);
  wire [15:0] z10 = v9[15] ? z9 - 16'd20 : z9 + 16'd20;

  wire [15:0] v11 = v10[15] ? v10 + (x10 >> 10) : v10 - (x10 >> 10);
  wire [15:0] z11 = v10[15] ? z10 - 16'd10 : z10 + 16'd10;

  wire [15:0] z12 = v11[15] ? z11 - 16'd5 : z11 + 16'd5;

  reg  [15:1] theta_q;

  always @(posedge clk) begin
    theta_q <= z12[15:1];
  end

  assign theta = {theta_q, 1'b1};

endmodule
