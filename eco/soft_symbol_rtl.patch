--- a/rtl/ce_east.sv
+++ b/rtl/ce_east.sv
@@ -20,6 +20,7 @@
   logic       beat_valid;
   logic       credit_add;
   logic       send;
+  logic [79:0] soft_data;
 
   assign rd_ready = !rst && credits != 5'd0;
   assign send = rd_valid && rd_ready;
@@ -34,6 +35,15 @@
     end
   end
 
+  // Erasure mark
+  // The decoder's demapper reads a component of -512 as an erasure, so every component
+  // that would go out as -512 is sent as -511. The FIFO keeps the lane's value.
+  for (genvar component = 0; component < 8; component++) begin : g_soft
+    logic [9:0] value;
+    assign value = rd_data[10*component +: 10];
+    assign soft_data[10*component +: 10] = value == 10'h200 ? 10'h201 : value;
+  end
+
   // Output registers
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -44,7 +54,7 @@
     out_first <= send && rd_first;
     out_last <= send && rd_last;
     if (send) begin
-      out_data <= rd_data;
+      out_data <= soft_data;
     end
   end
 
