--- a/tb/taps_tb.sv
+++ b/tb/taps_tb.sv
@@ -241,7 +241,7 @@
     obs_in_valid = 1'b1;
 
     axi_read(ID, value);
-    if (value != {16'h4D44, 8'h01, 4'(TAPS), 4'(K)}) begin
+    if (value != {16'h4D44, 8'h02, 4'(TAPS), 4'(K)}) begin
       $display("ERROR ID reads 0x%08h", value);
       errors++;
     end
