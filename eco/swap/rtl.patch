--- a/rtl/dpd_coef_bank.sv
+++ b/rtl/dpd_coef_bank.sv
@@ -1,6 +1,7 @@
 // Active and shadow coefficient sets of the transmit datapath.
 // Software or the solver fills the shadow set, an armed bank waits for the sync strobe, counts down the programmed
-// delay and then copies the whole shadow set into the active set on one clock edge.
+// delay and then copies the whole shadow set into the active set on one clock edge. swapped is high in the cycle
+// that ends with the copy, so STATUS shows the swap from the same edge at which armed clears.
 module dpd_coef_bank #(
   parameter int TAPS = 2
 ) (
@@ -36,15 +37,14 @@
   // A disarm that meets the copy cycle still cancels the swap
   assign start = armed && !counting && sync_strobe && !disarm;
   assign copy = counting && countdown == 9'd0 && !disarm;
+  assign swapped = copy;
 
   // Arm, strobe and countdown
   always_ff @(posedge clk) begin
     if (rst) begin
       armed <= 1'b0;
       counting <= 1'b0;
-      swapped <= 1'b0;
     end else begin
-      swapped <= copy;
       if (disarm || copy) begin
         armed <= 1'b0;
         counting <= 1'b0;
