diff --git a/rtl/beq.v b/rtl/beq.v
index 306b16d..43bf9c1 100644
--- a/rtl/beq.v
+++ b/rtl/beq.v
@@ -98,6 +98,8 @@ module beq #(
   wire        drop_inc;
   wire [5:0]  cur_beam;
   wire        cur_beam_valid;
+  wire        sat_set;
+  wire [5:0]  slot_beam;
 
   beq_regs #(
     .NTAPS (NTAPS)
@@ -125,7 +127,9 @@ module beq #(
     .cfg_phase2     (cfg_phase2),
     .drop_inc       (drop_inc),
     .cur_beam       (cur_beam),
-    .cur_beam_valid (cur_beam_valid)
+    .cur_beam_valid (cur_beam_valid),
+    .sat_set        (sat_set),
+    .sat_beam       (slot_beam)
   );
 
   // SAMPLE BUFFER
@@ -278,7 +282,8 @@ module beq #(
     .y_q       (y_q),
     .y_mode    (y_mode),
     .y_first   (y_first),
-    .y_beam    (y_beam)
+    .y_beam    (y_beam),
+    .slot_beam (slot_beam)
   );
 
   assign hist_push = y_valid;
@@ -331,7 +336,8 @@ module beq #(
     .tap_group (upd_group),
     .taps      (upd_taps),
     .write     (upd_write),
-    .data      (upd_data)
+    .data      (upd_data),
+    .overflow  (sat_set)
   );
 
   // TAP BANK
diff --git a/rtl/beq_fir.v b/rtl/beq_fir.v
index 38d8eae..4ec977c 100644
--- a/rtl/beq_fir.v
+++ b/rtl/beq_fir.v
@@ -17,7 +17,8 @@ module beq_fir #(
   output reg [11:0]             y_q,
   output reg                    y_mode,
   output reg                    y_first,
-  output reg [5:0]              y_beam
+  output reg [5:0]              y_beam,
+  output     [5:0]              slot_beam
 );
 
   localparam GROUP = NTAPS / 4;
@@ -71,6 +72,10 @@ module beq_fir #(
     end
   end
 
+  // The slot's beam stays here until the next slot starts, which is after the
+  // last tap write of this slot has been counted by the saturation status.
+  assign slot_beam = beam_q;
+
   // PRODUCTS
   wire gated_clk;
 
diff --git a/rtl/beq_lms.v b/rtl/beq_lms.v
index 74e0775..7ec08f4 100644
--- a/rtl/beq_lms.v
+++ b/rtl/beq_lms.v
@@ -15,7 +15,8 @@ module beq_lms #(
   output reg [1:0]              tap_group,
   input      [NTAPS/4*36-1:0]   taps,
   output reg                    write,
-  output     [NTAPS/4*36-1:0]   data
+  output     [NTAPS/4*36-1:0]   data,
+  output reg                    overflow
 );
 
   localparam GROUP = NTAPS / 4;
@@ -102,6 +103,8 @@ module beq_lms #(
 
   wire [4:0] shift = {2'b01, step} + 5'd2;
 
+  wire [GROUP*2-1:0] clamp;
+
   genvar tap;
   generate
     for (tap = 0; tap < GROUP; tap = tap + 1) begin : g_tap
@@ -127,9 +130,21 @@ module beq_lms #(
       wire signed [18:0] sum_r = tap_r + $signed(shifted_r[12:0]) + $signed({18'd0, round_r});
       wire signed [18:0] sum_i = tap_i + $signed(shifted_i[12:0]) + $signed({18'd0, round_i});
 
-      assign data[tap*36 +: 18] = (sum_r[18] != sum_r[17]) ? {sum_r[18], {17{~sum_r[18]}}} : sum_r[17:0];
-      assign data[tap*36+18 +: 18] = (sum_i[18] != sum_i[17]) ? {sum_i[18], {17{~sum_i[18]}}} : sum_i[17:0];
+      assign clamp[tap*2] = (sum_r[18] != sum_r[17]);
+      assign clamp[tap*2+1] = (sum_i[18] != sum_i[17]);
+      assign data[tap*36 +: 18] = clamp[tap*2] ? {sum_r[18], {17{~sum_r[18]}}} : sum_r[17:0];
+      assign data[tap*36+18 +: 18] = clamp[tap*2+1] ? {sum_i[18], {17{~sum_i[18]}}} : sum_i[17:0];
     end
   endgenerate
 
+  // SATURATION
+  // A clamped part of a written group is registered on the free-running clock, so the
+  // status register sees it one cycle after the write.
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      overflow <= 1'b0;
+    else
+      overflow <= write & (|clamp);
+  end
+
 endmodule
diff --git a/rtl/beq_regs.v b/rtl/beq_regs.v
index 8ea9900..16aa966 100644
--- a/rtl/beq_regs.v
+++ b/rtl/beq_regs.v
@@ -25,7 +25,9 @@ module beq_regs #(
   output [15:0] cfg_phase2,
   input         drop_inc,
   input  [5:0]  cur_beam,
-  input         cur_beam_valid
+  input         cur_beam_valid,
+  input         sat_set,
+  input  [5:0]  sat_beam
 );
 
   // ADDRESS MAP
@@ -42,6 +44,7 @@ module beq_regs #(
   localparam [5:0] ADDR_DROPPED = 6'h10;
   localparam [5:0] ADDR_STATUS  = 6'h11;
   localparam [5:0] ADDR_TAPS    = 6'h12;
+  localparam [5:0] ADDR_SATURATED = 6'h13;
 
   localparam [4:0] TAP_COUNT = NTAPS;
 
@@ -190,6 +193,28 @@ module beq_regs #(
     end
   end
 
+  // SATURATION STATUS
+  // A set meeting a clear wins and takes its own beam. Only the first set after a
+  // clear records the beam.
+  reg       sat_flag_q;
+  reg [5:0] sat_beam_q;
+
+  wire sat_clear = write && acc_addr == ADDR_SATURATED;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sat_flag_q <= 1'b0;
+      sat_beam_q <= 6'd0;
+    end else if (sat_set) begin
+      sat_flag_q <= 1'b1;
+      if (!sat_flag_q || sat_clear)
+        sat_beam_q <= sat_beam;
+    end else if (sat_clear) begin
+      sat_flag_q <= 1'b0;
+      sat_beam_q <= 6'd0;
+    end
+  end
+
   // READ DATA
   reg [15:0] read_value;
   reg [15:0] rdata_q;
@@ -238,6 +263,10 @@ module beq_regs #(
       ADDR_TAPS: begin
         read_value[4:0] = TAP_COUNT;
       end
+      ADDR_SATURATED: begin
+        read_value[13:8] = sat_beam_q;
+        read_value[0]    = sat_flag_q;
+      end
     endcase
   end
 
