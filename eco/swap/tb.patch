--- a/tb/moresca_dpd_tb.sv
+++ b/tb/moresca_dpd_tb.sv
@@ -2848,22 +2848,32 @@
   endfunction
 
   // Accesses whose transfer completes at a chosen axi_clk edge of an idle bridge
-  task automatic read_status_at(input longint transfer, output logic [31:0] status);
+  task automatic read_register_at(input logic [11:0] address, input longint transfer, output logic [31:0] data);
     if (transfer % 2 != 1 || transfer - 5 <= cycle)
-      fail($sformatf("STATUS read cannot be placed at edge %0d", transfer));
+      fail($sformatf("read of 0x%03h cannot be placed at edge %0d", address, transfer));
     wait_until(transfer - 5);
-    read_status(status);
+    read_register(address, data);
     if (read_accept_cycle != transfer)
-      fail($sformatf("STATUS read transferred at edge %0d, placed at %0d", read_accept_cycle, transfer));
+      fail($sformatf("read of 0x%03h transferred at edge %0d, placed at %0d", address, read_accept_cycle,
+                     transfer));
   endtask
 
-  task automatic clear_status_at(input longint transfer);
+  task automatic write_register_at(input logic [11:0] address, input logic [31:0] data, input longint transfer);
     if (transfer % 2 != 1 || transfer - 5 <= cycle)
-      fail($sformatf("STATUS write cannot be placed at edge %0d", transfer));
+      fail($sformatf("write of 0x%03h cannot be placed at edge %0d", address, transfer));
     wait_until(transfer - 5);
-    clear_status(CLIPPED);
+    write_register(address, data);
     if (write_accept_cycle != transfer)
-      fail($sformatf("STATUS write transferred at edge %0d, placed at %0d", write_accept_cycle, transfer));
+      fail($sformatf("write of 0x%03h transferred at edge %0d, placed at %0d", address, write_accept_cycle,
+                     transfer));
+  endtask
+
+  task automatic read_status_at(input longint transfer, output logic [31:0] status);
+    read_register_at(REG_STATUS, transfer, status);
+  endtask
+
+  task automatic clear_status_at(input longint transfer);
+    write_register_at(REG_STATUS, CLIPPED, transfer);
   endtask
 
   task automatic expect_irq(input bit level, input string what);
@@ -3047,6 +3057,104 @@
     check_register_file();
   endtask
 
+  // Swap status around the copy edge
+  // The sample of tx cycle s + D + 1 forms its stage-5 products in the cycle that ends at edge s + D + 6, so the
+  // copy, the fall of armed and the rise of swapped all come at edge s + D + 5 (s: strobe on the pins).
+  localparam int COPY_LEAD = 5;
+  localparam int PROBE_REACH = 4;
+
+  typedef enum int {PROBE_STATUS, PROBE_ACTIVE, PROBE_CLEAR} probe_t;
+
+  int probe_swaps;
+
+  // The two sets differ in every word
+  function automatic coef_set_t probe_set(input int which);
+    coef_set_t words;
+    words = '0;
+    for (int k = 0; k < k_count; k++)
+      words[k] = {16'(32 * which + k), 16'(16'h1000 * (which + 1) - 16'(64 * k))};
+    return words;
+  endfunction
+
+  // One swap with one access placed against its copy edge. A read taken offset edges after the copy edge
+  // (offset < 0 before it) must show the new state exactly from offset 0, and a W1C of swapped that lands
+  // offset edges after it must clear the flag exactly for offset > 0.
+  task automatic probe_swap(input int delay, input int offset, input probe_t probe);
+    coef_set_t old_set;
+    coef_set_t new_set;
+    longint transfer;
+    longint copy_edge;
+    logic [31:0] data;
+    logic [31:0] expected;
+    int word;
+
+    old_set = set_table[active_id];
+    new_set = probe_set(probe_swaps % 2);
+    probe_swaps++;
+    write_shadow(new_set, -1);
+    if (model_sync_delay != delay)
+      write_register(REG_SYNC_DELAY, delay);
+    command(CTRL_ARM);
+
+    // a read takes the registers after edge transfer + 2, a write acts at edge transfer + 3
+    transfer = axi_edge_from(cycle + delay + 24);
+    copy_edge = transfer + ((probe == PROBE_CLEAR) ? 3 : 2) - offset;
+    sync_pulse_at[copy_edge - delay - COPY_LEAD] = 1;
+    case (probe)
+      PROBE_STATUS: begin
+        read_register_at(REG_STATUS, transfer, data);
+        expected = (offset >= 0) ? SWAPPED : ARMED;
+        if ((data & (ARMED | SWAPPED)) == 0)
+          fail($sformatf("STATUS 0x%03h shows neither armed nor swapped, %0d edges from the copy, delay %0d",
+                         data, offset, delay));
+        else if ((data & (ARMED | SWAPPED)) != expected)
+          fail($sformatf("STATUS 0x%03h %0d edges from the copy, delay %0d, expected armed %0d and swapped %0d",
+                         data, offset, delay, offset < 0, offset >= 0));
+      end
+      PROBE_ACTIVE: begin
+        word = (offset + PROBE_REACH + delay + probe_swaps) % k_count;
+        read_register_at(REG_ACTIVE + 12'(4 * word), transfer, data);
+        expected = (offset >= 0) ? new_set[word] : old_set[word];
+        if (data !== expected)
+          fail($sformatf("ACTIVE[%0d] reads 0x%08h %0d edges from the copy, delay %0d, expected the %s set's 0x%08h",
+                         word, data, offset, delay, (offset >= 0) ? "new" : "old", expected));
+      end
+      default: begin
+        write_register_at(REG_STATUS, SWAPPED, transfer);
+      end
+    endcase
+
+    wait_until(copy_edge + 4);
+    read_status(data);
+    expected = (probe == PROBE_CLEAR && offset > 0) ? 0 : SWAPPED;
+    if ((data & (ARMED | SWAPPED)) != expected)
+      fail($sformatf("STATUS 0x%03h after a swap with a %s %0d edges from the copy, delay %0d", data,
+                     (probe == PROBE_CLEAR) ? "W1C of swapped" : "read", offset, delay));
+    if (data & SWAPPED)
+      clear_status(SWAPPED);
+  endtask
+
+  task automatic run_swap_status();
+    int delays [4] = '{0, 1, 5, 29};
+
+    start_run();
+    check_identity();
+    obs_mode = OBS_NOISE;
+    tx_mode = TX_RANDOM;
+    probe_swaps = 0;
+    wait_cycles(20);
+
+    foreach (delays[i])
+      for (int offset = -PROBE_REACH; offset <= PROBE_REACH; offset++) begin
+        probe_swap(delays[i], offset, PROBE_STATUS);
+        probe_swap(delays[i], offset, PROBE_ACTIVE);
+        probe_swap(delays[i], offset, PROBE_CLEAR);
+      end
+
+    check_status(0, ARMED | SWAPPED);
+    check_register_file();
+  endtask
+
   // Run selection
   // Each run has its own process, which keeps the generated code of any one process small.
   initial begin
@@ -3064,6 +3172,7 @@
       "core_reset": ;
       "axi_reset": ;
       "clipped": ;
+      "swap_status": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -3169,5 +3278,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (cycle > 0);
+    @(drive_tick);
+    if (test_name == "swap_status") begin
+      run_swap_status();
+      finish_run();
+    end
+  end
 
 endmodule
