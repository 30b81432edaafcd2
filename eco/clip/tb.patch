--- a/tb/moresca_dpd_tb.sv
+++ b/tb/moresca_dpd_tb.sv
@@ -35,7 +35,10 @@
   localparam logic [31:0] SWAPPED = 32'h040;
   localparam logic [31:0] REFUSED = 32'h080;
   localparam logic [31:0] CAPTURE_ERROR = 32'h100;
+  localparam logic [31:0] CLIPPED = 32'h200;
   localparam logic [31:0] STATUS_BITS = 32'h1FF;
+  localparam logic [31:0] IRQ_ENABLE_BITS = 32'h7;
+  localparam logic [7:0] REVISION = 8'h02;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -80,8 +83,9 @@
     return {q_bits, i_bits};
   endfunction
 
-  // One datapath output from the newest samples (history[0] is the current one)
-  function automatic logic [23:0] reference_output(input logic [2:0][23:0] history, input coef_set_t coef,
+  // One datapath output from the newest samples (history[0] is the current one), as {clipped, Q, I}.
+  // clipped is set when a rounded part lay outside the 12-bit range before saturation.
+  function automatic logic [24:0] reference_result(input logic [2:0][23:0] history, input coef_set_t coef,
                                                    input int taps);
     longint basis_re [MAX_K];
     longint basis_im [MAX_K];
@@ -92,6 +96,9 @@
     longint sum_im;
     longint coef_re;
     longint coef_im;
+    longint rounded_re;
+    longint rounded_im;
+    bit clipped;
     int n;
     int k_count;
 
@@ -121,8 +128,10 @@
       sum_re += coef_re * basis_re[k] - coef_im * basis_im[k];
       sum_im += coef_re * basis_im[k] + coef_im * basis_re[k];
     end
-    return pack_sample(saturate(round_shift(sum_re, 14), -2048, 2047),
-                       saturate(round_shift(sum_im, 14), -2048, 2047));
+    rounded_re = round_shift(sum_re, 14);
+    rounded_im = round_shift(sum_im, 14);
+    clipped = rounded_re > 2047 || rounded_re < -2048 || rounded_im > 2047 || rounded_im < -2048;
+    return {clipped, pack_sample(saturate(rounded_re, -2048, 2047), saturate(rounded_im, -2048, 2047))};
   endfunction
 
 endpackage
@@ -291,6 +300,7 @@
   logic [24:0] stream_table [0:4095];
   logic [23:0] tx_constant;
   bit tx_gap_at [longint];
+  logic [24:0] tx_sample_at [longint];
 
   obs_mode_t obs_mode;
   logic [2:0] obs_chain;
@@ -332,8 +342,24 @@
   logic [24:0] python_dac [0:8191];
   longint python_checked;
 
+  // Cycle model of STATUS.clipped and IRQ_ENABLE, as they stand after each clk edge. A write reaches
+  // them at the third clk edge after its transfer. Where the bench cannot tell which of two sets made a
+  // DAC sample, and the two differ only in clipping, the flag is unsure until cleared.
+  bit dac_clipped;
+  bit dac_clipped_unsure;
+  bit clipped_state;
+  bit clipped_unsure;
+  logic [2:0] enable_state;
+  bit status_write_at [longint];
+  logic [35:0] enable_write_at [longint];
+  bit irq_exact;
+
   // History by cycle
   bit          rstn_hist [HISTORY];
+  bit          axi_seen_hist [HISTORY];
+  bit          clipped_hist [HISTORY];
+  bit          clipped_unsure_hist [HISTORY];
+  logic [2:0]  enable_hist [HISTORY];
   bit          axi_blocked_hist [HISTORY];
   logic [23:0] x_hist [HISTORY];
   bit          valid_hist [HISTORY];
@@ -411,8 +437,18 @@
     counted_samples = 0;
     first_valid_in = -1;
     first_valid_out = -1;
+    dac_clipped = 0;
+    dac_clipped_unsure = 0;
+    clipped_state = 0;
+    clipped_unsure = 0;
+    enable_state = 0;
+    irq_exact = 0;
     for (int i = 0; i < HISTORY; i++) begin
       rstn_hist[i] = 0;
+      axi_seen_hist[i] = 1;
+      clipped_hist[i] = 0;
+      clipped_unsure_hist[i] = 0;
+      enable_hist[i] = 0;
       axi_blocked_hist[i] = 1;
       x_hist[i] = '0;
       valid_hist[i] = 0;
@@ -455,6 +491,8 @@
     endcase
     if (tx_gap_at.exists(cycle))
       tx_valid = 1'b0;
+    if (tx_sample_at.exists(cycle))
+      {tx_valid, tx_q, tx_i} = tx_sample_at[cycle];
 
     noise = next_random();
     case (obs_mode)
@@ -490,6 +528,8 @@
   task automatic check_outputs(input longint c);
     longint n;
     logic [2:0][23:0] history;
+    logic [24:0] result;
+    logic [24:0] other_result;
     logic [23:0] expected;
     logic [23:0] other;
     logic [24:0] python_value;
@@ -497,6 +537,8 @@
     int python_set;
     int stream_index;
 
+    dac_clipped = 0;
+    dac_clipped_unsure = 0;
     if (c < checks_from)
       return;
 
@@ -522,14 +564,23 @@
       return;
     for (int t = 0; t < 3; t++)
       history[t] = x_hist[slot(n - t)];
-    expected = reference_output(history, set_table[set_hist[slot(n)]], taps);
+    result = reference_result(history, set_table[set_hist[slot(n)]], taps);
+    expected = result[23:0];
+    dac_clipped = expected_valid && result[24];
     if ({dac_q, dac_i} !== expected) begin
-      other = expected;
+      other_result = result;
       if (alternate_hist[slot(n)] >= 0)
-        other = reference_output(history, set_table[alternate_hist[slot(n)]], taps);
+        other_result = reference_result(history, set_table[alternate_hist[slot(n)]], taps);
+      other = other_result[23:0];
       if ({dac_q, dac_i} !== other)
         fail($sformatf("dac 0x%06h for the sample of cycle %0d (0x%06h), expected 0x%06h from set %0d",
                        {dac_q, dac_i}, n, x_hist[slot(n)], expected, set_hist[slot(n)]));
+      else
+        dac_clipped = expected_valid && other_result[24];
+    end else if (alternate_hist[slot(n)] >= 0) begin
+      other_result = reference_result(history, set_table[alternate_hist[slot(n)]], taps);
+      if (other_result[23:0] === expected && other_result[24] !== result[24])
+        dac_clipped_unsure = expected_valid;
     end
 
     // same sample against the model
@@ -593,6 +644,37 @@
     if (tx_valid && !seen && first_valid_in < 0)
       first_valid_in = c;
 
+    // clipping flag and interrupt enables at edge c, where a set wins over a clearing write
+    if (seen) begin
+      clipped_state = 0;
+      clipped_unsure = 0;
+      enable_state = 0;
+      for (longint k = c; k <= c + 5; k++) begin
+        status_write_at.delete(k);
+        enable_write_at.delete(k);
+      end
+    end else begin
+      if (status_write_at.exists(c)) begin
+        if (status_write_at[c]) begin
+          clipped_state = 0;
+          clipped_unsure = 0;
+        end
+        status_write_at.delete(c);
+      end
+      if (enable_write_at.exists(c)) begin
+        enable_state = 3'(merge(32'(enable_state), enable_write_at[c][31:0], enable_write_at[c][35:32],
+                                IRQ_ENABLE_BITS));
+        enable_write_at.delete(c);
+      end
+      if (dac_clipped)
+        clipped_state = 1;
+      if (dac_clipped_unsure)
+        clipped_unsure = 1;
+    end
+    clipped_hist[slot(c)] = clipped_state;
+    clipped_unsure_hist[slot(c)] = clipped_unsure;
+    enable_hist[slot(c)] = enable_state;
+
     // sync strobe, seen at edge c + 1
     strobe_counts = obs_in_sync && c >= 2 && rstn_hist[slot(c - 1)];
     if (strobe_counts && model_armed && !model_counting) begin
@@ -620,8 +702,14 @@
   bit r_held;
   logic [1:0] b_held_resp;
   logic [33:0] r_held_value;
+  bit read_open;
+  longint read_edge;
+  logic [11:0] read_word;
 
   initial begin
+    read_open = 0;
+    read_edge = 0;
+    read_word = '0;
     axi_edges = 0;
     axi_seen_before = 1;
     before_write_offered = 0;
@@ -637,18 +725,59 @@
       axi_rstn_edge[i] = 0;
   end
 
+  // A register read returns the registers as they stand after the second clk edge after its transfer
+  function automatic void check_read_at(input longint transfer, input logic [11:0] word, input logic [31:0] data);
+    longint at;
+    at = transfer + 2;
+    if (cycle < at) begin
+      fail($sformatf("read of 0x%03h transferred at edge %0d answered at %0d", word, transfer, cycle));
+      return;
+    end
+    case (word)
+      REG_STATUS: begin
+        if (data[31:10] !== '0)
+          fail($sformatf("STATUS reads 0x%08h, with bits above 9 set", data));
+        if (!clipped_unsure_hist[slot(at)] && data[9] !== clipped_hist[slot(at)])
+          fail($sformatf("STATUS.clipped reads %0d for a transfer at edge %0d, expected %0d", data[9], transfer,
+                         clipped_hist[slot(at)]));
+      end
+      REG_IRQ_ENABLE: begin
+        if (data !== 32'(enable_hist[slot(at)]))
+          fail($sformatf("IRQ_ENABLE reads 0x%08h for a transfer at edge %0d, expected 0x%0h", data, transfer,
+                         enable_hist[slot(at)]));
+      end
+      default: ;
+    endcase
+  endfunction
+
+  // irq seen before axi_clk edge c is what the edge before took from the register, which the core loaded
+  // at edge c - 3 from the flags after edge c - 4. It is low while the bridge sees the AXI reset.
+  // Where the core reset acts on that register the bench checks nothing.
+  function automatic void check_irq_term(input longint c);
+    bit term;
+    if (c < checks_from + 4 || clipped_unsure_hist[slot(c - 4)] || !rstn_hist[slot(c - 5)])
+      return;
+    term = clipped_hist[slot(c - 4)] && enable_hist[slot(c - 4)][2] && !axi_seen_hist[slot(c - 2)];
+    if (irq_exact && irq !== term)
+      fail($sformatf("irq %0d, expected %0d from STATUS.clipped and IRQ_ENABLE[2]", irq, term));
+    if (!irq_exact && term && irq !== 1'b1)
+      fail("irq low while STATUS.clipped and IRQ_ENABLE[2] are set");
+  endfunction
+
   task automatic monitor_axi();
     longint c;
     longint edge_number;
     bit axi_seen;
     bit core_seen;
     bit write_offered;
+    bit write_cut;
 
     c = cycle;
     edge_number = axi_edges + 1;
     axi_seen = (edge_number < 3) ? 1'b1 : !axi_rstn_edge[int'((edge_number - 2) % 4)];
     core_seen = (c < 3) ? 1'b1 : !rstn_hist[slot(c - 2)];
     axi_blocked_hist[slot(c)] = axi_seen || core_seen;
+    axi_seen_hist[slot(c)] = axi_seen;
     axi_rstn_edge[int'(edge_number % 4)] = axi_rst_n;
     axi_edges = edge_number;
     if (c < checks_from) begin
@@ -665,6 +794,8 @@
     if (s_axi_arready && !(before_read_offered && before_open))
       fail("arready raised without arvalid, with a complete write offered, or while busy or in reset");
 
+    check_irq_term(c);
+
     // responses
     if (axi_seen_before) begin
       if (s_axi_bvalid || s_axi_rvalid)
@@ -672,6 +803,7 @@
       outstanding = 0;
       b_held = 0;
       r_held = 0;
+      read_open = 0;
     end
     if (s_axi_bvalid && !(outstanding && outstanding_write))
       fail("bvalid without an accepted write");
@@ -686,6 +818,28 @@
     r_held = s_axi_rvalid && !s_axi_rready;
     r_held_value = {s_axi_rresp, s_axi_rdata};
 
+    // register effects at fixed edges
+    if (s_axi_rvalid && s_axi_rready && read_open) begin
+      if (s_axi_rresp === OKAY)
+        check_read_at(read_edge, read_word, s_axi_rdata);
+      read_open = 0;
+    end
+    if (s_axi_arvalid && s_axi_arready) begin
+      read_open = 1;
+      read_edge = c;
+      read_word = {s_axi_araddr[11:2], 2'b00};
+    end
+    write_cut = 0;
+    for (longint e = c - 2; e <= c; e++)
+      if (!rstn_hist[slot(e - 2)])
+        write_cut = 1;
+    if (s_axi_awvalid && s_axi_awready && !write_cut) begin
+      if ({s_axi_awaddr[11:2], 2'b00} == REG_STATUS)
+        status_write_at[c + 3] = s_axi_wdata[9] && s_axi_wstrb[1];
+      if ({s_axi_awaddr[11:2], 2'b00} == REG_IRQ_ENABLE)
+        enable_write_at[c + 3] = {s_axi_wstrb, s_axi_wdata};
+    end
+
     // one access at a time
     if (s_axi_bvalid && s_axi_bready)
       outstanding = 0;
@@ -972,7 +1126,7 @@
     int index;
     address = {byte_address[11:2], 2'b00};
     case (address)
-      REG_IRQ_ENABLE: model_irq_enable = merge(model_irq_enable, data, strobe, 32'h3);
+      REG_IRQ_ENABLE: model_irq_enable = merge(model_irq_enable, data, strobe, IRQ_ENABLE_BITS);
       REG_CHAIN: model_chain = merge(model_chain, data, strobe, 32'h7);
       REG_OBS_DELAY: model_obs_delay = merge(model_obs_delay, data, strobe, 32'hFF);
       REG_SYNC_DELAY: model_sync_delay = merge(model_sync_delay, data, strobe, 32'hFF);
@@ -1250,9 +1404,11 @@
   endtask
 
   task automatic check_irq(input bit level);
+    bit expected;
     wait_cycles(8);
-    if (irq !== level)
-      fail($sformatf("irq %0d, expected %0d", irq, level));
+    expected = level || (clipped_state && enable_state[2]);
+    if (irq !== expected)
+      fail($sformatf("irq %0d, expected %0d", irq, expected));
   endtask
 
   // Start and end of every run
@@ -1279,9 +1435,9 @@
   task automatic check_identity();
     logic [31:0] id;
     read_register(REG_ID, id);
-    if (id !== {16'h4D44, 8'h01, 4'(taps), 4'(k_count)})
+    if (id !== {16'h4D44, REVISION, 4'(taps), 4'(k_count)})
       fail($sformatf("ID 0x%08h, expected 0x%08h for the bench's %0d taps", id,
-                     {16'h4D44, 8'h01, 4'(taps), 4'(k_count)}, taps));
+                     {16'h4D44, REVISION, 4'(taps), 4'(k_count)}, taps));
   endtask
 
   task automatic finish_run();
@@ -2177,7 +2333,7 @@
     // reset values
     check_register_file();
     check_status(0);
-    check_register(REG_ID, 32'h4D44_0129);
+    check_register(REG_ID, 32'h4D44_0229);
 
     // read-only and write-only registers
     write_register(REG_ID, 32'hFFFF_FFFF);
@@ -2232,7 +2388,7 @@
     check_status(0);
 
     // address bits [1:0] ignored
-    check_register(REG_ID | 12'h3, {16'h4D44, 8'h01, 4'(taps), 4'(k_count)});
+    check_register(REG_ID | 12'h3, {16'h4D44, REVISION, 4'(taps), 4'(k_count)});
     write_register(REG_CHAIN | 12'h2, 32'h5);
     check_register(REG_CHAIN | 12'h1, 32'h5);
 
@@ -2635,6 +2791,262 @@
     check_register_file();
   endtask
 
+  // Clipping monitor
+  // The set adds 16389/16384 of the previous sample to each sample, so that a pair of samples puts a
+  // rounded output exactly where a case needs it, and a zero sample after a large one is clipped.
+  localparam logic [31:0] CLIP_PREVIOUS = 32'h0000_4005;
+
+  function automatic coef_set_t clip_set();
+    coef_set_t words;
+    words = identity_set;
+    words[2] = CLIP_PREVIOUS;
+    return words;
+  endfunction
+
+  // The bench's own arithmetic must agree with what a case claims to show. A dropped sample is there
+  // to give a clipped output with dac_valid low.
+  function automatic void check_pair(input logic [23:0] previous, input logic [23:0] sample, input bit sample_valid,
+                                     input bit clipped, input string what);
+    logic [2:0][23:0] history;
+    logic [24:0] result;
+    history = {24'h0, previous, sample_valid ? sample : 24'h0};
+    result = reference_result(history, clip_set(), taps);
+    if ((result[24] && sample_valid) != clipped || (!sample_valid && !result[24]))
+      fail($sformatf("bench case '%s' gives 0x%06h, clipped %0d", what, result[23:0], result[24]));
+  endfunction
+
+  // Drives previous and sample among valid zero samples, with a dropped full-scale sample after them,
+  // so that sample is on the DAC pins in cycle at + 12
+  task automatic place_pair(input longint at, input logic [23:0] previous, input logic [23:0] sample,
+                            input bit sample_valid);
+    if (at - 1 <= cycle + 1)
+      fail($sformatf("sample pair cannot be placed at cycle %0d", at));
+    tx_sample_at[at - 1] = {1'b1, previous};
+    tx_sample_at[at] = {sample_valid, sample};
+    tx_sample_at[at + 1] = {1'b0, pack_sample(2047, -2048)};
+  endtask
+
+  task automatic clip_case(input logic [23:0] previous, input logic [23:0] sample, input bit sample_valid,
+                           input bit clipped, input string what, input bit keep = 0);
+    logic [31:0] status;
+    longint at;
+    check_pair(previous, sample, sample_valid, clipped, what);
+    at = cycle + 4;
+    place_pair(at, previous, sample, sample_valid);
+    wait_until(at + 14);
+    read_status(status);
+    if (((status & CLIPPED) != 0) != clipped)
+      fail($sformatf("STATUS.clipped %0d after %s", (status & CLIPPED) != 0, what));
+    if (clipped && !keep) begin
+      clear_status(CLIPPED);
+      check_status(0, CLIPPED);
+    end
+  endtask
+
+  function automatic longint axi_edge_from(input longint from);
+    return (from % 2 == 1) ? from : from + 1;
+  endfunction
+
+  // Accesses whose transfer completes at a chosen axi_clk edge of an idle bridge
+  task automatic read_status_at(input longint transfer, output logic [31:0] status);
+    if (transfer % 2 != 1 || transfer - 5 <= cycle)
+      fail($sformatf("STATUS read cannot be placed at edge %0d", transfer));
+    wait_until(transfer - 5);
+    read_status(status);
+    if (read_accept_cycle != transfer)
+      fail($sformatf("STATUS read transferred at edge %0d, placed at %0d", read_accept_cycle, transfer));
+  endtask
+
+  task automatic clear_status_at(input longint transfer);
+    if (transfer % 2 != 1 || transfer - 5 <= cycle)
+      fail($sformatf("STATUS write cannot be placed at edge %0d", transfer));
+    wait_until(transfer - 5);
+    clear_status(CLIPPED);
+    if (write_accept_cycle != transfer)
+      fail($sformatf("STATUS write transferred at edge %0d, placed at %0d", write_accept_cycle, transfer));
+  endtask
+
+  task automatic expect_irq(input bit level, input string what);
+    wait_cycles(8);
+    if (irq !== level)
+      fail($sformatf("irq %0d %s", irq, what));
+  endtask
+
+  task automatic run_clipped();
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [1:0] response;
+    longint transfer;
+    longint asserted;
+    longint open_edge;
+
+    start_run();
+    check_identity();
+    irq_exact = 1;
+    obs_mode = OBS_NOISE;
+
+    // identity set, full scale on both parts
+    tx_constant = pack_sample(2047, -2048);
+    tx_mode = TX_CONSTANT;
+    wait_cycles(30);
+    check_status(0, CLIPPED);
+    tx_constant = pack_sample(-2048, 2047);
+    wait_cycles(30);
+    check_status(0, CLIPPED);
+    tx_constant = '0;
+
+    write_shadow(clip_set(), -1);
+    arm_and_swap(0);
+    clear_status(SWAPPED);
+    check_status(0);
+
+    // rounded parts at both ends of the range
+    clip_case(pack_sample(2047, 0), pack_sample(0, 0), 1, 1, "I rounded to 2048");
+    clip_case(pack_sample(2047, 0), pack_sample(-1, 0), 1, 0, "I rounded to 2047");
+    clip_case(pack_sample(-2048, 0), pack_sample(0, 0), 1, 1, "I rounded to -2049");
+    clip_case(pack_sample(-2048, 0), pack_sample(1, 0), 1, 0, "I rounded to -2048");
+    clip_case(pack_sample(1000, 0), pack_sample(1047, 0), 1, 0, "I of 2047.3 rounded to 2047");
+    clip_case(pack_sample(-1000, 0), pack_sample(-1048, 0), 1, 0, "I of -2048.3 rounded to -2048");
+    clip_case(pack_sample(0, 2047), pack_sample(0, 0), 1, 1, "Q rounded to 2048");
+    clip_case(pack_sample(0, 2047), pack_sample(0, -1), 1, 0, "Q rounded to 2047");
+    clip_case(pack_sample(0, -2048), pack_sample(0, 0), 1, 1, "Q rounded to -2049");
+    clip_case(pack_sample(0, -2048), pack_sample(0, 1), 1, 0, "Q rounded to -2048");
+    clip_case(pack_sample(0, 1000), pack_sample(0, 1047), 1, 0, "Q of 2047.3 rounded to 2047");
+    clip_case(pack_sample(0, -1000), pack_sample(0, -1048), 1, 0, "Q of -2048.3 rounded to -2048");
+    clip_case(pack_sample(2047, -2048), pack_sample(-1, 1), 1, 0, "I at 2047 and Q at -2048");
+    clip_case(pack_sample(-2048, 2047), pack_sample(1, -1), 1, 0, "I at -2048 and Q at 2047");
+    clip_case(pack_sample(2047, -2048), pack_sample(0, 0), 1, 1, "both parts clipped");
+
+    // clipped outputs of dropped samples
+    clip_case(pack_sample(2047, -2048), pack_sample(2047, -2048), 0, 0, "a clipped output of a dropped sample");
+    clip_case(pack_sample(-2048, 2047), pack_sample(0, 0), 0, 0, "a clipped output of a dropped zero sample");
+
+    // W1C on bit 9 only, in byte lane 1
+    clip_case(pack_sample(0, -2048), pack_sample(0, 0), 1, 1, "Q rounded to -2049", 1);
+    write_register(REG_STATUS, 32'h0);
+    write_register(REG_STATUS, ~CLIPPED);
+    write_register(REG_STATUS, 32'hFFFF_FFFF, OKAY, 4'b1101);
+    check_status(CLIPPED, CLIPPED);
+    write_register(REG_STATUS, CLIPPED, OKAY, 4'b0010);
+    check_status(0);
+
+    // interrupt enable
+    clip_case(pack_sample(2047, 0), pack_sample(0, 0), 1, 1, "I rounded to 2048", 1);
+    expect_irq(0, "with STATUS.clipped set and IRQ_ENABLE clear");
+    write_register(REG_IRQ_ENABLE, 32'h4);
+    check_register(REG_IRQ_ENABLE, 32'h4);
+    expect_irq(1, "with STATUS.clipped and IRQ_ENABLE[2] set");
+    clear_status(CLIPPED);
+    expect_irq(0, "after STATUS.clipped was cleared");
+    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    check_register(REG_IRQ_ENABLE, IRQ_ENABLE_BITS);
+    write_register(REG_IRQ_ENABLE, 32'h0, OKAY, 4'b1110);
+    check_register(REG_IRQ_ENABLE, IRQ_ENABLE_BITS);
+    write_register(REG_IRQ_ENABLE, 32'h3);
+    check_register(REG_IRQ_ENABLE, 32'h3);
+    clip_case(pack_sample(0, 2047), pack_sample(0, 0), 1, 1, "Q rounded to 2048", 1);
+    expect_irq(0, "with STATUS.clipped set and only IRQ_ENABLE[1:0] set");
+    write_register(REG_IRQ_ENABLE, 32'h4);
+    expect_irq(1, "after IRQ_ENABLE[2] was set under STATUS.clipped");
+    clear_status(CLIPPED);
+
+    // set edge: one read takes the registers in the cycle before the flag rises, the other in the
+    // cycle it rises
+    transfer = axi_edge_from(cycle + 24);
+    place_pair(transfer - 9, pack_sample(2047, 0), pack_sample(0, 0), 1);
+    read_status_at(transfer, status);
+    if (status & CLIPPED)
+      fail("STATUS.clipped set before the edge that ends the clipped sample's DAC cycle");
+    check_status(CLIPPED, CLIPPED);
+    clear_status(CLIPPED);
+    transfer = axi_edge_from(cycle + 24);
+    place_pair(transfer - 10, pack_sample(0, -2048), pack_sample(0, 0), 1);
+    read_status_at(transfer, status);
+    if (!(status & CLIPPED))
+      fail("STATUS.clipped not set at the edge that ends the clipped sample's DAC cycle");
+    clear_status(CLIPPED);
+
+    // W1C at edge t + 3 against a set at edges t + 2, t + 3 and t + 4
+    transfer = axi_edge_from(cycle + 24);
+    place_pair(transfer - 10, pack_sample(2047, 0), pack_sample(0, 0), 1);
+    clear_status_at(transfer);
+    check_status(0, CLIPPED);
+    transfer = axi_edge_from(cycle + 24);
+    place_pair(transfer - 9, pack_sample(0, 2047), pack_sample(0, 0), 1);
+    clear_status_at(transfer);
+    read_status(status);
+    if (!(status & CLIPPED))
+      fail("a clearing write won over a set in the same cycle");
+    clear_status(CLIPPED);
+    transfer = axi_edge_from(cycle + 24);
+    place_pair(transfer - 8, pack_sample(-2048, 0), pack_sample(0, 0), 1);
+    clear_status_at(transfer);
+    check_status(CLIPPED, CLIPPED);
+
+    // AXI reset alone, in traffic that does not clip
+    stream_length = 4;
+    stream_table[0] = {1'b1, pack_sample(300, -200)};
+    stream_table[1] = {1'b1, pack_sample(-400, 500)};
+    stream_table[2] = {1'b0, pack_sample(2047, 2047)};
+    stream_table[3] = {1'b1, pack_sample(-100, -100)};
+    tx_stream_base = cycle + 4;
+    tx_mode = TX_STREAM;
+    wait_cycles(20);
+    axi_drive_point();
+    asserted = cycle;
+    axi_rst_n = 1'b0;
+    wait_cycles(31);
+    axi_rst_n = 1'b1;
+    axi_read(REG_STATUS, data, response);
+    open_edge = reopen_edge(asserted);
+    if (read_accept_cycle != open_edge + 2)
+      fail($sformatf("read after the AXI reset accepted at edge %0d, expected %0d", read_accept_cycle,
+                     open_edge + 2));
+    expect_equal(response, OKAY, "read right after the AXI reset");
+    if (!(data & CLIPPED))
+      fail("STATUS.clipped cleared by an AXI reset");
+    check_register(REG_IRQ_ENABLE, 32'h4);
+    expect_irq(1, "after the AXI reset with STATUS.clipped and IRQ_ENABLE[2] set");
+
+    // core reset alone, in traffic in which every sample clips
+    tx_constant = pack_sample(2047, 2047);
+    tx_mode = TX_CONSTANT;
+    wait_cycles(40);
+    check_status(CLIPPED, CLIPPED);
+    asserted = cycle;
+    rst_n = 1'b0;
+    wait_cycles(20);
+    rst_n = 1'b1;
+    axi_read(REG_STATUS, data, response);
+    open_edge = reopen_edge(asserted);
+    if (read_accept_cycle != open_edge + 2)
+      fail($sformatf("read after the core reset accepted at edge %0d, expected %0d", read_accept_cycle,
+                     open_edge + 2));
+    expect_equal(response, OKAY, "read right after the core reset");
+    if (data & CLIPPED)
+      fail("STATUS.clipped kept through a core reset");
+    check_register(REG_IRQ_ENABLE, 32'h0);
+    expect_irq(0, "after the core reset");
+    wait_cycles(40);
+    check_status(0, CLIPPED);
+
+    // a short core reset, after which clipped samples still in the pipeline leave with dac_valid low
+    write_register(REG_IRQ_ENABLE, 32'h4);
+    write_shadow(clip_set(), -1);
+    arm_and_swap(0);
+    clear_status(SWAPPED);
+    wait_cycles(20);
+    check_status(CLIPPED, CLIPPED);
+    axi_drive_point();
+    rst_n = 1'b0;
+    wait_cycles(2);
+    rst_n = 1'b1;
+    wait_cycles(40);
+    check_status(0, CLIPPED);
+    check_register(REG_IRQ_ENABLE, 32'h0);
+    check_register_file();
+  endtask
+
   // Run selection
   // Each run has its own process, which keeps the generated code of any one process small.
   initial begin
@@ -2651,6 +3063,7 @@
       "registers": ;
       "core_reset": ;
       "axi_reset": ;
+      "clipped": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -2747,5 +3160,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (cycle > 0);
+    @(drive_tick);
+    if (test_name == "clipped") begin
+      run_clipped();
+      finish_run();
+    end
+  end
 
 endmodule
