diff --git a/design.json b/design.json
index c12e72f..49fae36 100644
--- a/design.json
+++ b/design.json
@@ -7,6 +7,7 @@
     "rtl/beq_sram_256x32.v",
     "rtl/beq_sram_256x64.v",
     "rtl/beq_bridge.v",
+    "rtl/beq_revision.v",
     "rtl/beq_regs.v",
     "rtl/beq_smp.v",
     "rtl/beq_hist.v",
diff --git a/rtl/beq_regs.v b/rtl/beq_regs.v
index 16aa966..73b59d3 100644
--- a/rtl/beq_regs.v
+++ b/rtl/beq_regs.v
@@ -45,6 +45,7 @@ module beq_regs #(
   localparam [5:0] ADDR_STATUS  = 6'h11;
   localparam [5:0] ADDR_TAPS    = 6'h12;
   localparam [5:0] ADDR_SATURATED = 6'h13;
+  localparam [5:0] ADDR_REVISION  = 6'h14;
 
   localparam [4:0] TAP_COUNT = NTAPS;
 
@@ -215,6 +216,15 @@ module beq_regs #(
     end
   end
 
+  // REVISION
+  wire [7:0] revision;
+
+  beq_revision #(
+    .VALUE (8'h21)  // release 2.1
+  ) u_revision (
+    .value (revision)
+  );
+
   // READ DATA
   reg [15:0] read_value;
   reg [15:0] rdata_q;
@@ -267,6 +277,9 @@ module beq_regs #(
         read_value[13:8] = sat_beam_q;
         read_value[0]    = sat_flag_q;
       end
+      ADDR_REVISION: begin
+        read_value[7:0] = revision;
+      end
     endcase
   end
 
diff --git a/rtl/beq_revision.v b/rtl/beq_revision.v
new file mode 100644
index 0000000..cef5093
--- /dev/null
+++ b/rtl/beq_revision.v
@@ -0,0 +1,30 @@
+// Revision number held by pairs of tie cells that a metal change can reconnect.
+module beq_revision #(
+  parameter [7:0] VALUE = 8'h00
+) (
+  output [7:0] value
+);
+
+  // TIE PAIRS
+  // Every bit has a tie-high and a tie-low cell side by side. The bit's net is on the cell
+  // of its value and the other output stays open, so that a later release can change the bit
+  // by metal and vias alone. Both nets are kept so that the open one keeps its name too.
+  genvar index;
+  generate
+    for (index = 0; index < 8; index = index + 1) begin : g_bit
+      (* keep *) wire high;
+      (* keep *) wire low;
+
+      sg13g2_tiehi u_high (
+        .L_HI (high)
+      );
+
+      sg13g2_tielo u_low (
+        .L_LO (low)
+      );
+
+      assign value[index] = VALUE[index] ? high : low;
+    end
+  endgenerate
+
+endmodule
