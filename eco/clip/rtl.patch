diff -ru a/rtl/dpd_datapath.sv b/rtl/dpd_datapath.sv
--- a/rtl/dpd_datapath.sv
+++ b/rtl/dpd_datapath.sv
@@ -14,7 +14,8 @@
   input  logic [32*(4*TAPS+1)-1:0]  coef_active,
   output logic [11:0]               dac_i,
   output logic [11:0]               dac_q,
-  output logic                      dac_valid
+  output logic                      dac_valid,
+  output logic                      dac_clip
 );
 
   localparam int K = 4 * TAPS + 1;
@@ -124,6 +125,11 @@
     return work[1:0];
   endfunction
 
+  // Rounded value outside the 12-bit range
+  function automatic logic out_of_range(input logic [18:0] value);
+    return value[18] ? value[17:11] != 7'h7f : value[17:11] != 7'd0;
+  endfunction
+
   // Clamp to 12 bits
   function automatic logic [11:0] saturate_signed(input logic [18:0] value);
     if (!value[18] && value[17:11] != 7'd0) begin
@@ -328,6 +334,7 @@
 
   // Stages 5 to 10, one carry-save tree per output component
   logic [11:0] rounded [0:1];
+  logic        clipped [0:1];
 
   for (genvar component = 0; component < 2; component++) begin : tree
     logic [WIDTH-1:0] product_rows [0:ROWS-1];
@@ -451,15 +458,18 @@
     logic negative_tie;
     logic [18:0] corrected;
     logic [11:0] result;
+    logic clip;
 
     assign negative_tie = stage9_tie && (stage9_high[17] || stage9_high == 18'd0);
     assign corrected = {stage9_high[17], stage9_high} - 19'(negative_tie);
 
     always_ff @(posedge clk) begin
       result <= saturate_signed(corrected);
+      clip <= out_of_range(corrected);
     end
 
     assign rounded[component] = result;
+    assign clipped[component] = clip;
   end
 
   // Stage 11: output register
@@ -468,11 +478,14 @@
     dac_q <= rounded[1];
   end
 
+  // The clip flag goes out with its sample, and only for a valid one.
   always_ff @(posedge clk) begin
     if (rst) begin
       dac_valid <= 1'b0;
+      dac_clip <= 1'b0;
     end else begin
       dac_valid <= valid_pipe[10];
+      dac_clip <= valid_pipe[10] & (clipped[0] | clipped[1]);
     end
   end
 
diff -ru a/rtl/dpd_regs.sv b/rtl/dpd_regs.sv
--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -20,6 +20,7 @@
   output logic [31:0] ack_rdata,
   output logic [1:0]  ack_resp,
   output logic        irq_level,
+  input  logic        dac_clip,
 
   output logic [2:0]  chain,
   output logic [7:0]  obs_delay,
@@ -71,7 +72,7 @@
 );
 
   localparam int K = 4 * TAPS + 1;
-  localparam logic [31:0] ID_VALUE = {16'h4D44, 8'h01, 4'(TAPS), 4'(K)};
+  localparam logic [31:0] ID_VALUE = {16'h4D44, 8'h02, 4'(TAPS), 4'(K)};
   localparam logic [31:0] GAIN_RESET = 32'h0000_4000;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
@@ -117,7 +118,7 @@
   logic [3:0]   coef_index;
 
   // Registers and status
-  logic [1:0]  irq_enable;
+  logic [2:0]  irq_enable;
   logic [2:0]  mem_page;
   logic [31:0] window_low;
   logic [1:0]  update_state;
@@ -127,6 +128,7 @@
   logic        update_error;
   logic        swapped_seen;
   logic        refused;
+  logic        clipped;
   logic        axi_shadow_we;
   logic [31:0] axi_shadow_data;
 
@@ -253,7 +255,7 @@
   // Configuration registers
   always_ff @(posedge clk) begin
     if (rst) begin
-      irq_enable <= 2'b00;
+      irq_enable <= 3'b000;
       chain <= 3'd0;
       obs_delay <= 8'd0;
       sync_delay <= 8'd0;
@@ -262,7 +264,7 @@
       mem_page <= 3'd0;
     end else if (accept_write) begin
       if (select_irq_enable && req_wstrb[0]) begin
-        irq_enable <= req_wdata[1:0];
+        irq_enable <= req_wdata[2:0];
       end
       if (select_chain && req_wstrb[0]) begin
         chain <= req_wdata[2:0];
@@ -363,6 +365,7 @@
       update_error <= 1'b0;
       swapped_seen <= 1'b0;
       refused <= 1'b0;
+      clipped <= 1'b0;
     end else begin
       if (accept_write && select_status && req_wstrb[0]) begin
         update_done <= update_done & ~req_wdata[3];
@@ -372,6 +375,7 @@
       end
       if (accept_write && select_status && req_wstrb[1]) begin
         capture_error <= capture_error & ~req_wdata[8];
+        clipped <= clipped & ~req_wdata[9];
       end
 
       if (capture_start) begin
@@ -394,6 +398,9 @@
       if (execute && execute_refuse) begin
         refused <= 1'b1;
       end
+      if (dac_clip) begin
+        clipped <= 1'b1;
+      end
     end
   end
 
@@ -402,7 +409,7 @@
     if (rst) begin
       irq_level <= 1'b0;
     end else begin
-      irq_level <= update_done & irq_enable[0] | update_error & irq_enable[1];
+      irq_level <= update_done & irq_enable[0] | update_error & irq_enable[1] | clipped & irq_enable[2];
     end
   end
 
@@ -417,12 +424,12 @@
   end
 
   // Read data
-  assign status_word = {23'd0, capture_error, refused, swapped_seen, armed, update_error, update_done,
+  assign status_word = {22'd0, clipped, capture_error, refused, swapped_seen, armed, update_error, update_done,
                         update_active, capture_valid, capture_running};
 
   assign read_value = {32{select_id}} & ID_VALUE
                     | {32{select_status}} & status_word
-                    | {32{select_irq_enable}} & {30'd0, irq_enable}
+                    | {32{select_irq_enable}} & {29'd0, irq_enable}
                     | {32{select_chain}} & {29'd0, chain}
                     | {32{select_obs_delay}} & {24'd0, obs_delay}
                     | {32{select_sync_delay}} & {24'd0, sync_delay}
diff -ru a/rtl/moresca_dpd.sv b/rtl/moresca_dpd.sv
--- a/rtl/moresca_dpd.sv
+++ b/rtl/moresca_dpd.sv
@@ -70,6 +70,7 @@
   logic [31:0] ack_rdata;
   logic [1:0]  ack_resp;
   logic        irq_level;
+  logic        dac_clip;
 
   // Settings
   logic [2:0]  chain;
@@ -216,6 +217,7 @@
     .ack_rdata         (ack_rdata),
     .ack_resp          (ack_resp),
     .irq_level         (irq_level),
+    .dac_clip          (dac_clip),
     .chain             (chain),
     .obs_delay         (obs_delay),
     .sync_delay        (sync_delay),
@@ -293,7 +295,8 @@
     .coef_active (coef_active),
     .dac_i       (dac_i),
     .dac_q       (dac_q),
-    .dac_valid   (dac_valid)
+    .dac_valid   (dac_valid),
+    .dac_clip    (dac_clip)
   );
 
   dpd_coef_bank #(
