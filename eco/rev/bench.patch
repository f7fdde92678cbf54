diff --git a/tb/beq_tb.sv b/tb/beq_tb.sv
--- a/tb/beq_tb.sv
+++ b/tb/beq_tb.sv
@@ -264,7 +264,7 @@
 
   // REGISTER MODEL
   function automatic bit is_defined(input logic [5:0] addr);
-    return addr <= 6'h06 || (addr >= 6'h08 && addr <= 6'h0A) || (addr >= 6'h10 && addr <= 6'h13);
+    return addr <= 6'h06 || (addr >= 6'h08 && addr <= 6'h0A) || (addr >= 6'h10 && addr <= 6'h14);
   endfunction
 
   function automatic logic [15:0] write_mask(input logic [5:0] addr);
@@ -302,6 +302,7 @@
       ADDR_STATUS:  return {7'b0, ref_in_dwell, 2'b0, ref_beam};
       ADDR_TAPS:    return 16'(ntaps);
       ADDR_SATURATED: return saturated_idle;
+      ADDR_REVISION:  return 16'h0021;  // release 2.1
       default:      return 16'h0000;
     endcase
   endfunction
