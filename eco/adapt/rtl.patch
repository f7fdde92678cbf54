--- a/rtl/beq.v
+++ b/rtl/beq.v
@@ -98,6 +98,7 @@
   wire        drop_inc;
   wire [5:0]  cur_beam;
   wire        cur_beam_valid;
+  wire        fir_mode;
   wire        sat_set;
   wire [5:0]  slot_beam;
 
@@ -128,6 +129,7 @@
     .drop_inc       (drop_inc),
     .cur_beam       (cur_beam),
     .cur_beam_valid (cur_beam_valid),
+    .cur_dd         (fir_mode),
     .sat_set        (sat_set),
     .sat_beam       (slot_beam)
   );
@@ -165,7 +167,6 @@
   wire        upd_start;
   wire        upd_enable;
   wire        fir_start;
-  wire        fir_mode;
   wire        fir_first;
   wire [5:0]  fir_beam;
   wire        bnd_start;
--- a/rtl/beq_regs.v
+++ b/rtl/beq_regs.v
@@ -26,6 +26,7 @@
   input         drop_inc,
   input  [5:0]  cur_beam,
   input         cur_beam_valid,
+  input         cur_dd,
   input         sat_set,
   input  [5:0]  sat_beam
 );
@@ -220,7 +221,7 @@
   wire [7:0] revision;
 
   beq_revision #(
-    .VALUE (8'h21)  // release 2.1
+    .VALUE (8'h22)  // release 2.2
   ) u_revision (
     .value (revision)
   );
@@ -267,6 +268,7 @@
         read_value = dropped_q;
       end
       ADDR_STATUS: begin
+        read_value[9]   = cur_dd;
         read_value[8]   = cur_beam_valid;
         read_value[5:0] = cur_beam;
       end
