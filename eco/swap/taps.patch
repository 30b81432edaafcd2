--- a/tb/taps_tb.sv
+++ b/tb/taps_tb.sv
@@ -14,10 +14,12 @@
   localparam logic [11:0] CTRL = 12'h004;
   localparam logic [11:0] STATUS = 12'h008;
   localparam logic [11:0] IRQ_ENABLE = 12'h00C;
+  localparam logic [11:0] SYNC_DELAY = 12'h018;
   localparam logic [11:0] GAIN = 12'h01C;
   localparam logic [11:0] LOADING = 12'h020;
   localparam logic [11:0] MEM_PAGE = 12'h024;
   localparam logic [11:0] SHADOW = 12'h100;
+  localparam logic [11:0] ACTIVE = 12'h200;
   localparam logic [11:0] MEM_LO = 12'h800;
   localparam logic [11:0] MEM_HI = 12'h804;
 
@@ -137,6 +139,7 @@
   int unsigned sent_cycle[$];
   logic [23:0] sent_value[$];
   logic        streaming = 1'b0;
+  int unsigned strobe_edge = 0;
 
   always @(negedge clk) begin
     if (streaming) begin
@@ -150,6 +153,7 @@
     end
     obs_in_i = 12'($urandom);
     obs_in_q = 12'($urandom);
+    obs_in_sync = cycle + 1 == strobe_edge;
   end
 
   // Output check against the identity set
@@ -216,6 +220,146 @@
     s_axi_rready = 1'b0;
   endtask
 
+  // Accesses whose transfer completes at a chosen axi_clk edge of an idle bridge
+  // Edge n is the clk rising edge after which cycle reads n, and axi_clk rises at the odd ones. The valids go up
+  // before edge transfer - 2, so that the registered ready is high from there to the transfer.
+  task automatic wait_edge(input int unsigned edge_number);
+    do @(negedge clk); while (cycle < edge_number);
+  endtask
+
+  task automatic read_at(input logic [11:0] address, input int unsigned transfer, output logic [31:0] data);
+    if (transfer % 2 != 1 || transfer < cycle + 4) begin
+      $display("ERROR read of 0x%03h cannot be placed at edge %0d", address, transfer);
+      errors++;
+    end
+    wait_edge(transfer - 3);
+    s_axi_araddr = address;
+    s_axi_arvalid = 1'b1;
+    wait_edge(transfer - 1);
+    if (!s_axi_arready) begin
+      $display("ERROR read of 0x%03h not transferred at edge %0d", address, transfer);
+      errors++;
+    end
+    while (!s_axi_arready) @(negedge clk);
+    @(negedge clk);
+    s_axi_arvalid = 1'b0;
+    s_axi_rready = 1'b1;
+    while (!s_axi_rvalid) @(negedge clk);
+    data = s_axi_rdata;
+    if (s_axi_rresp != 2'b00) begin
+      $display("ERROR read 0x%03h: response %0d", address, s_axi_rresp);
+      errors++;
+    end
+    @(posedge axi_clk);
+    @(negedge clk);
+    s_axi_rready = 1'b0;
+  endtask
+
+  task automatic write_at(input logic [11:0] address, input logic [31:0] data, input int unsigned transfer);
+    if (transfer % 2 != 1 || transfer < cycle + 4) begin
+      $display("ERROR write of 0x%03h cannot be placed at edge %0d", address, transfer);
+      errors++;
+    end
+    wait_edge(transfer - 3);
+    s_axi_awaddr = address;
+    s_axi_awvalid = 1'b1;
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hF;
+    s_axi_wvalid = 1'b1;
+    wait_edge(transfer - 1);
+    if (!(s_axi_awready && s_axi_wready)) begin
+      $display("ERROR write of 0x%03h not transferred at edge %0d", address, transfer);
+      errors++;
+    end
+    while (!(s_axi_awready && s_axi_wready)) @(negedge clk);
+    @(negedge clk);
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_bready = 1'b1;
+    while (!s_axi_bvalid) @(negedge clk);
+    if (s_axi_bresp != 2'b00) begin
+      $display("ERROR write 0x%03h: response %0d", address, s_axi_bresp);
+      errors++;
+    end
+    @(posedge axi_clk);
+    @(negedge clk);
+    s_axi_bready = 1'b0;
+  endtask
+
+  // Swap status around the copy edge
+  // The copy, the fall of armed and the rise of swapped all come at edge s + D + 5 (s: strobe on the pins). A read
+  // takes the registers after edge transfer + 2 and must show the new state exactly from the copy edge on. A W1C
+  // of swapped acts at edge transfer + 3 and must clear the flag exactly when it lands after the copy edge.
+  localparam int COPY_LEAD = 5;
+  localparam int PROBE_REACH = 4;
+
+  typedef enum int {PROBE_STATUS, PROBE_ACTIVE, PROBE_CLEAR} probe_t;
+
+  logic [31:0] active_set [K];
+  int          probe_swaps = 0;
+
+  function automatic logic [31:0] probe_word(input int which, input int k);
+    return {16'(32 * which + k), 16'(16'h1000 * (which + 1) - 16'(64 * k))};
+  endfunction
+
+  task automatic probe_swap(input int delay, input int offset, input probe_t probe);
+    logic [31:0] value;
+    logic [31:0] expected;
+    int unsigned transfer;
+    int unsigned copy_edge;
+    int which;
+    int word;
+
+    which = probe_swaps % 2;
+    probe_swaps++;
+    for (int k = 0; k < K; k++) axi_write(SHADOW + 12'(4 * k), probe_word(which, k));
+    axi_write(SYNC_DELAY, 32'(delay));
+    axi_write(CTRL, 32'h4);
+
+    transfer = (cycle + 24 + delay) | 1;
+    copy_edge = transfer + (probe == PROBE_CLEAR ? 3 : 2) - offset;
+    strobe_edge = copy_edge - delay - COPY_LEAD;
+    case (probe)
+      PROBE_STATUS: begin
+        read_at(STATUS, transfer, value);
+        expected = offset >= 0 ? 32'h40 : 32'h20;
+        if ((value & 32'h60) == 0) begin
+          $display("ERROR STATUS 0x%03h shows neither armed nor swapped, %0d edges from the copy, delay %0d",
+                   value, offset, delay);
+          errors++;
+        end else if ((value & 32'h60) != expected) begin
+          $display("ERROR STATUS 0x%03h %0d edges from the copy, delay %0d, expected armed %0d and swapped %0d",
+                   value, offset, delay, offset < 0, offset >= 0);
+          errors++;
+        end
+      end
+      PROBE_ACTIVE: begin
+        word = (offset + PROBE_REACH + delay + probe_swaps) % K;
+        read_at(ACTIVE + 12'(4 * word), transfer, value);
+        expected = offset >= 0 ? probe_word(which, word) : active_set[word];
+        if (value != expected) begin
+          $display("ERROR ACTIVE[%0d] reads 0x%08h %0d edges from the copy, delay %0d, expected 0x%08h", word, value,
+                   offset, delay, expected);
+          errors++;
+        end
+      end
+      default: begin
+        write_at(STATUS, 32'h40, transfer);
+      end
+    endcase
+    for (int k = 0; k < K; k++) active_set[k] = probe_word(which, k);
+
+    wait_edge(copy_edge + 4);
+    axi_read(STATUS, value);
+    expected = (probe == PROBE_CLEAR && offset > 0) ? 32'h00 : 32'h40;
+    if ((value & 32'h60) != expected) begin
+      $display("ERROR STATUS 0x%03h after a swap with %s %0d edges from the copy, delay %0d", value,
+               probe == PROBE_CLEAR ? "a W1C of swapped" : "a read", offset, delay);
+      errors++;
+    end
+    if (value & 32'h40) axi_write(STATUS, 32'h40);
+  endtask
+
   // Window data: 512 DAC words, then 512 observation words
   logic [63:0] window [0:1023];
   logic [31:0] gain_value = 32'h0000_4000;
@@ -226,6 +370,7 @@
     logic [31:0] value;
     int unsigned update_start;
     int unsigned update_cycles;
+    int probe_delays [4] = '{0, 1, 5, 29};
 
     for (int w = 0; w < 1024; w++) window[w] = {8'h00, 24'($urandom), 8'h00, 24'($urandom)};
     if ($value$plusargs("window=%s", window_file)) $readmemh(window_file, window);
@@ -304,6 +449,18 @@
       $display("COEFFICIENT %0d %08h", k, value);
     end
 
+    // Swap status sweep on a quiet transmit path, since the swaps leave the identity set
+    streaming = 1'b0;
+    tx_valid = 1'b0;
+    for (int k = 0; k < K; k++) active_set[k] = k == 0 ? 32'h0000_4000 : 32'h0;
+    foreach (probe_delays[i]) begin
+      for (int offset = -PROBE_REACH; offset <= PROBE_REACH; offset++) begin
+        probe_swap(probe_delays[i], offset, PROBE_STATUS);
+        probe_swap(probe_delays[i], offset, PROBE_ACTIVE);
+        probe_swap(probe_delays[i], offset, PROBE_CLEAR);
+      end
+    end
+
     if (outputs < 1000 || latency_min != latency_max) begin
       $display("ERROR %0d outputs, latency from %0d to %0d", outputs, latency_min, latency_max);
       errors++;
