// Self-checking top-level testbench of moresca_dpd.
// Each run (+test=NAME) drives the ports on the bench's own cycle schedule, predicts every DAC and
// observation output, and reads the registers and memories back. Expected update results come from
// tests/cases, which tests/make_cases.py writes with the reference model.

package dpd_tb_pkg;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_CHAIN = 12'h010;
  localparam logic [11:0] REG_OBS_DELAY = 12'h014;
  localparam logic [11:0] REG_SYNC_DELAY = 12'h018;
  localparam logic [11:0] REG_GAIN = 12'h01C;
  localparam logic [11:0] REG_LOADING = 12'h020;
  localparam logic [11:0] REG_MEM_PAGE = 12'h024;
  localparam logic [11:0] REG_SHADOW = 12'h100;
  localparam logic [11:0] REG_ACTIVE = 12'h200;
  localparam logic [11:0] REG_MEM_LO = 12'h800;
  localparam logic [11:0] REG_MEM_HI = 12'h804;

  localparam logic [31:0] CTRL_CAPTURE = 32'h1;
  localparam logic [31:0] CTRL_UPDATE = 32'h2;
  localparam logic [31:0] CTRL_ARM = 32'h4;
  localparam logic [31:0] CTRL_DISARM = 32'h8;

  localparam logic [31:0] CAPTURE_BUSY = 32'h001;
  localparam logic [31:0] CAPTURE_VALID = 32'h002;
  localparam logic [31:0] UPDATE_BUSY = 32'h004;
  localparam logic [31:0] UPDATE_DONE = 32'h008;
  localparam logic [31:0] UPDATE_ERROR = 32'h010;
  localparam logic [31:0] ARMED = 32'h020;
  localparam logic [31:0] SWAPPED = 32'h040;
  localparam logic [31:0] REFUSED = 32'h080;
  localparam logic [31:0] CAPTURE_ERROR = 32'h100;
  localparam logic [31:0] STATUS_BITS = 32'h1FF;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [31:0] GAIN_RESET = 32'h0000_4000;
  localparam logic [31:0] COEFFICIENT_ONE = 32'h0000_4000;

  localparam int MAX_K = 13;
  localparam int GRAM_PAGE = 4;

  typedef logic [MAX_K-1:0][31:0] coef_set_t;

  // Reference arithmetic
  function automatic longint round_shift(input longint value, input int shift);
    longint bias;
    bias = (longint'(1) <<< (shift - 1)) - ((value < 0) ? longint'(1) : longint'(0));
    return (value + bias) >>> shift;
  endfunction

  function automatic longint saturate(input longint value, input longint low, input longint high);
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint sample_i(input logic [23:0] sample);
    return longint'($signed(sample[11:0]));
  endfunction

  function automatic longint sample_q(input logic [23:0] sample);
    return longint'($signed(sample[23:12]));
  endfunction

  function automatic logic [23:0] pack_sample(input longint i, input longint q);
    logic [11:0] i_bits;
    logic [11:0] q_bits;
    i_bits = i[11:0];
    q_bits = q[11:0];
    return {q_bits, i_bits};
  endfunction

  // One datapath output from the newest samples (history[0] is the current one)
  function automatic logic [23:0] reference_output(input logic [2:0][23:0] history, input coef_set_t coef,
                                                   input int taps);
    longint basis_re [MAX_K];
    longint basis_im [MAX_K];
    longint x_re;
    longint x_im;
    longint magnitude;
    longint sum_re;
    longint sum_im;
    longint coef_re;
    longint coef_im;
    int n;
    int k_count;

    n = 2 * taps;
    k_count = 4 * taps + 1;
    for (int t = 0; t < taps; t++) begin
      x_re = sample_i(history[t]);
      x_im = sample_q(history[t]);
      magnitude = saturate(round_shift(x_re * x_re + x_im * x_im, 11), 0, 4095);
      basis_re[2 * t] = x_re;
      basis_im[2 * t] = x_im;
      basis_re[2 * t + 1] = saturate(round_shift(x_re * magnitude, 11), -2048, 2047);
      basis_im[2 * t + 1] = saturate(round_shift(x_im * magnitude, 11), -2048, 2047);
    end
    for (int j = 0; j < n; j++) begin
      basis_re[n + j] = basis_re[j];
      basis_im[n + j] = -basis_im[j];
    end
    basis_re[k_count - 1] = 1024;
    basis_im[k_count - 1] = 0;

    sum_re = 0;
    sum_im = 0;
    for (int k = 0; k < k_count; k++) begin
      coef_re = longint'($signed(coef[k][15:0]));
      coef_im = longint'($signed(coef[k][31:16]));
      sum_re += coef_re * basis_re[k] - coef_im * basis_im[k];
      sum_im += coef_re * basis_im[k] + coef_im * basis_re[k];
    end
    return pack_sample(saturate(round_shift(sum_re, 14), -2048, 2047),
                       saturate(round_shift(sum_im, 14), -2048, 2047));
  endfunction

endpackage


module moresca_dpd_tb;
  import dpd_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HISTORY = 1 << 17;
  localparam int MAX_SETS = 1024;
  localparam int AXI_TIMEOUT = 4000;
  localparam longint WATCHDOG_CYCLES = 600000;
  localparam int ERRORS_SHOWN = 40;

  // Ports
  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic [11:0] tx_i;
  logic [11:0] tx_q;
  logic        tx_valid;
  logic [11:0] dac_i;
  logic [11:0] dac_q;
  logic        dac_valid;
  logic [11:0] obs_in_i;
  logic [11:0] obs_in_q;
  logic        obs_in_valid;
  logic        obs_in_sync;
  logic [2:0]  obs_in_chain;
  logic [11:0] obs_out_i;
  logic [11:0] obs_out_q;
  logic        obs_out_valid;
  logic        obs_out_sync;
  logic [2:0]  obs_out_chain;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  moresca_dpd dut (.*);

  // Clocks
  // Both clocks come from one process, so every other clk rising edge is an axi_clk rising edge.
  // The bench drives inputs at the clk falling edge and samples outputs a tenth of a period
  // before the rising edge.
  realtime period_ns;
  longint cycle;
  bit axi_edge_next;
  event drive_tick;
  event sample_tick;

  // Run bookkeeping
  string test_name;
  int errors;
  int taps;
  int k_count;
  int gram_used;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    else if (errors == ERRORS_SHOWN + 1)
      $display("ERROR further errors are counted but not shown");
  endfunction

  function automatic void expect_equal(input logic [63:0] seen, input logic [63:0] expected, input string what);
    if (seen !== expected)
      fail($sformatf("%s: read 0x%0h, expected 0x%0h", what, seen, expected));
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 1;
    axi_edge_next = 1'b1;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b0;
      ->drive_tick;
      #(period_ns * 0.4);
      axi_edge_next = !axi_clk;
      ->sample_tick;
      #(period_ns * 0.1);
      cycle++;
      clk = 1'b1;
      axi_clk = !axi_clk;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(drive_tick);
  endtask

  // Returns at the drive point of cycle target, so what is driven then is sampled at edge target
  task automatic wait_until(input longint target);
    while (cycle < target)
      @(drive_tick);
  endtask

  function automatic int slot(input longint at);
    return int'(at & longint'(HISTORY - 1));
  endfunction

  // Random numbers
  // A private generator keeps the stimulus identical on every simulator start.
  longint unsigned random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // Case files
  logic [31:0] workload_param [0:15];
  logic [24:0] workload_tx [0:4095];
  logic [31:0] workload_coef [0:MAX_K-1];
  logic [24:0] workload_dac [0:8191];
  logic [23:0] workload_obs [0:4095];
  logic [31:0] workload_solved [0:64*MAX_K-1];
  logic [63:0] workload_gram [0:64*128-1];
  logic [31:0] saturation_param [0:3];
  logic [24:0] saturation_tx [0:1023];
  logic [31:0] saturation_coef [0:8*MAX_K-1];
  logic [24:0] saturation_dac [0:8*1024-1];
  logic [31:0] singular_param [0:7];
  logic [31:0] singular_coef [0:MAX_K-1];
  logic [31:0] singular_solved [0:MAX_K-1];
  logic [63:0] singular_gram [0:127];

  // Stimulus controls
  typedef enum int {TX_OFF, TX_RANDOM, TX_STREAM, TX_CONSTANT} tx_mode_t;
  typedef enum int {OBS_NOISE, OBS_PATTERN, OBS_PA} obs_mode_t;

  tx_mode_t tx_mode;
  bit tx_random_gaps;
  longint tx_stream_base;
  int stream_length;
  logic [24:0] stream_table [0:4095];
  logic [23:0] tx_constant;
  bit tx_gap_at [longint];

  obs_mode_t obs_mode;
  logic [2:0] obs_chain;
  longint obs_pa_base;
  bit obs_invalid_at [longint];
  bit obs_wrong_chain_at [longint];
  bit sync_hold;
  bit sync_pulse_at [longint];

  // Expected coefficient sets
  coef_set_t set_table [MAX_SETS];
  int set_python [MAX_SETS];
  int set_count;
  coef_set_t identity_set;
  int identity_id;

  // Bank model: the active set for each new sample, and the shadow set behind it
  int active_id;
  int alternate_id;
  coef_set_t shadow_model;
  int shadow_python;
  bit model_armed;
  bit model_counting;
  longint swap_cycle;

  // Register model
  logic [31:0] model_irq_enable;
  logic [31:0] model_chain;
  logic [31:0] model_obs_delay;
  logic [31:0] model_sync_delay;
  logic [31:0] model_gain;
  logic [31:0] model_loading;
  logic [31:0] model_mem_page;

  // Python expectation of the DAC stream, by set and stream index
  bit python_loaded;
  int python_sets;
  int python_length;
  logic [24:0] python_dac [0:8191];
  longint python_checked;

  // History by cycle
  bit          rstn_hist [HISTORY];
  bit          axi_blocked_hist [HISTORY];
  logic [23:0] x_hist [HISTORY];
  bit          valid_hist [HISTORY];
  int          set_hist [HISTORY];
  int          alternate_hist [HISTORY];
  int          stream_hist [HISTORY];
  logic [24:0] dac_hist [HISTORY];
  logic [28:0] obs_hist [HISTORY];
  longint last_reset_edge;
  longint checks_from;

  // Throughput and latency
  longint count_from;
  longint count_to;
  longint counted_samples;
  longint first_valid_in;
  longint first_valid_out;

  function automatic int add_set(input coef_set_t words, input int python_index);
    if (set_count >= MAX_SETS) begin
      fail("bench set table full");
      return set_count - 1;
    end
    set_table[set_count] = words;
    set_python[set_count] = python_index;
    set_count++;
    return set_count - 1;
  endfunction

  function automatic void reset_register_model();
    model_irq_enable = 0;
    model_chain = 0;
    model_obs_delay = 0;
    model_sync_delay = 0;
    model_gain = GAIN_RESET;
    model_loading = 0;
    model_mem_page = 0;
  endfunction

  initial begin
    errors = 0;
    taps = 2;
    k_count = 9;
    gram_used = 54;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    tx_mode = TX_OFF;
    tx_random_gaps = 0;
    tx_stream_base = 0;
    stream_length = 1;
    tx_constant = '0;
    obs_mode = OBS_NOISE;
    obs_chain = 0;
    obs_pa_base = 0;
    sync_hold = 0;
    identity_set = '0;
    identity_set[0] = COEFFICIENT_ONE;
    set_count = 0;
    identity_id = add_set(identity_set, 0);
    active_id = identity_id;
    alternate_id = -1;
    shadow_model = identity_set;
    shadow_python = 0;
    model_armed = 0;
    model_counting = 0;
    swap_cycle = 0;
    reset_register_model();
    python_loaded = 0;
    python_sets = 0;
    python_length = 1;
    python_checked = 0;
    last_reset_edge = 0;
    checks_from = 8;
    count_from = -1;
    count_to = -1;
    counted_samples = 0;
    first_valid_in = -1;
    first_valid_out = -1;
    for (int i = 0; i < HISTORY; i++) begin
      rstn_hist[i] = 0;
      axi_blocked_hist[i] = 1;
      x_hist[i] = '0;
      valid_hist[i] = 0;
      set_hist[i] = -1;
      alternate_hist[i] = -1;
      stream_hist[i] = -1;
      dac_hist[i] = '0;
      obs_hist[i] = '0;
    end
  end

  // Input drivers
  task automatic drive_inputs();
    logic [31:0] noise;
    longint index;

    noise = next_random();
    case (tx_mode)
      TX_RANDOM: begin
        {tx_q, tx_i} = noise[23:0];
        tx_valid = !(tx_random_gaps && noise[31:28] == 4'hF);
      end
      TX_STREAM: begin
        index = cycle - tx_stream_base;
        if (index < 0) begin
          {tx_q, tx_i} = noise[23:0];
          tx_valid = 1'b0;
        end else begin
          {tx_valid, tx_q, tx_i} = stream_table[int'(index % stream_length)];
        end
      end
      TX_CONSTANT: begin
        {tx_q, tx_i} = tx_constant;
        tx_valid = 1'b1;
      end
      default: begin
        {tx_q, tx_i} = noise[23:0];
        tx_valid = 1'b0;
      end
    endcase
    if (tx_gap_at.exists(cycle))
      tx_valid = 1'b0;

    noise = next_random();
    case (obs_mode)
      OBS_PATTERN: begin
        {obs_in_q, obs_in_i} = noise[23:0];
        obs_in_valid = 1'b1;
        obs_in_chain = obs_chain;
      end
      OBS_PA: begin
        index = (cycle - obs_pa_base) % stream_length;
        if (index < 0)
          index += stream_length;
        {obs_in_q, obs_in_i} = workload_obs[int'(index)];
        obs_in_valid = 1'b1;
        obs_in_chain = obs_chain;
      end
      default: begin
        {obs_in_q, obs_in_i} = noise[23:0];
        obs_in_valid = noise[24];
        obs_in_chain = noise[27:25];
      end
    endcase
    if (obs_invalid_at.exists(cycle))
      obs_in_valid = 1'b0;
    if (obs_wrong_chain_at.exists(cycle))
      obs_in_chain = obs_chain + 3'd1;
    obs_in_sync = sync_hold || sync_pulse_at.exists(cycle);
  endtask

  // Core-side monitor
  // Runs just before rising edge c. The core sees rst_n two edges after sampling it, so the
  // registers act on the reset at edge c when rst_n was low at edge c - 2.
  task automatic check_outputs(input longint c);
    longint n;
    logic [2:0][23:0] history;
    logic [23:0] expected;
    logic [23:0] other;
    logic [24:0] python_value;
    bit expected_valid;
    int python_set;
    int stream_index;

    if (c < checks_from)
      return;

    // observation pass-through
    if ({obs_out_sync, obs_out_chain, obs_out_valid, obs_out_q, obs_out_i} !== obs_hist[slot(c - 1)])
      fail($sformatf("obs_out 0x%0h is not obs_in of the cycle before, 0x%0h",
                     {obs_out_sync, obs_out_chain, obs_out_valid, obs_out_q, obs_out_i}, obs_hist[slot(c - 1)]));

    if (scan_out !== 8'h00)
      fail($sformatf("scan_out 0x%0h with scan_en low", scan_out));

    // DAC output, sample of edge c - 12
    n = c - 12;
    expected_valid = valid_hist[slot(n)] && last_reset_edge < n;
    if (dac_valid !== expected_valid)
      fail($sformatf("dac_valid %0d, expected %0d for the sample of cycle %0d", dac_valid, expected_valid, n));
    if (dac_valid && first_valid_out < 0)
      first_valid_out = c;
    if (c >= count_from && c < count_to && dac_valid)
      counted_samples++;

    if (last_reset_edge >= n || set_hist[slot(n)] < 0)
      return;
    for (int t = 0; t < 3; t++)
      history[t] = x_hist[slot(n - t)];
    expected = reference_output(history, set_table[set_hist[slot(n)]], taps);
    if ({dac_q, dac_i} !== expected) begin
      other = expected;
      if (alternate_hist[slot(n)] >= 0)
        other = reference_output(history, set_table[alternate_hist[slot(n)]], taps);
      if ({dac_q, dac_i} !== other)
        fail($sformatf("dac 0x%06h for the sample of cycle %0d (0x%06h), expected 0x%06h from set %0d",
                       {dac_q, dac_i}, n, x_hist[slot(n)], expected, set_hist[slot(n)]));
    end

    // same sample against the model
    python_set = set_python[set_hist[slot(n)]];
    stream_index = stream_hist[slot(n)];
    if (!python_loaded || python_set < 0 || python_set >= python_sets || stream_index < 0)
      return;
    if (stream_hist[slot(n - 1)] != (stream_index + python_length - 1) % python_length)
      return;
    if (alternate_hist[slot(n)] >= 0)
      return;
    python_value = python_dac[python_set * python_length + stream_index];
    python_checked++;
    if (python_value[23:0] !== expected)
      fail($sformatf("bench reference 0x%06h and model 0x%06h disagree at stream index %0d, set %0d",
                     expected, python_value[23:0], stream_index, python_set));
    if ({dac_valid, dac_q, dac_i} !== python_value)
      fail($sformatf("dac 0x%07h at stream index %0d, model expects 0x%07h", {dac_valid, dac_q, dac_i},
                     stream_index, python_value));
  endtask

  task automatic monitor_core();
    longint c;
    bit seen;
    bit strobe_counts;
    longint index;

    c = cycle;
    rstn_hist[slot(c)] = rst_n;
    obs_hist[slot(c)] = {obs_in_sync, obs_in_chain, obs_in_valid, obs_in_q, obs_in_i};
    dac_hist[slot(c)] = {dac_valid, dac_q, dac_i};
    seen = (c < 3) ? 1'b1 : !rstn_hist[slot(c - 2)];

    check_outputs(c);

    // bank model at edge c
    if (seen) begin
      active_id = identity_id;
      alternate_id = -1;
      shadow_model = identity_set;
      shadow_python = 0;
      model_armed = 0;
      model_counting = 0;
      reset_register_model();
    end else if (model_counting && c == swap_cycle) begin
      active_id = add_set(shadow_model, shadow_python);
      model_armed = 0;
      model_counting = 0;
    end

    // sample taken at edge c
    x_hist[slot(c)] = (tx_valid && !seen) ? {tx_q, tx_i} : 24'h0;
    valid_hist[slot(c)] = tx_valid && !seen;
    set_hist[slot(c)] = seen ? -1 : active_id;
    alternate_hist[slot(c)] = seen ? -1 : alternate_id;
    stream_hist[slot(c)] = -1;
    if (!seen && tx_mode == TX_STREAM && c >= tx_stream_base) begin
      index = (c - tx_stream_base) % stream_length;
      stream_hist[slot(c)] = int'(index);
    end
    if (tx_valid && !seen && first_valid_in < 0)
      first_valid_in = c;

    // sync strobe, seen at edge c + 1
    strobe_counts = obs_in_sync && c >= 2 && rstn_hist[slot(c - 1)];
    if (strobe_counts && model_armed && !model_counting) begin
      model_counting = 1;
      swap_cycle = c + longint'(model_sync_delay[7:0]) + 1;
    end

    if (seen)
      last_reset_edge = c;
  endtask

  // AXI-side monitor
  // The bridge sees its own reset two axi_clk edges after the pin and the core's reset as the
  // core sees it. Its ready outputs are registers, so a ready high at edge E was raised at edge
  // E - 2 from the valids, an idle bridge and no reset seen there.
  bit axi_rstn_edge [4];
  bit before_write_offered;
  bit before_read_offered;
  bit before_open;
  longint axi_edges;
  bit axi_seen_before;
  bit outstanding;
  bit outstanding_write;
  bit b_held;
  bit r_held;
  logic [1:0] b_held_resp;
  logic [33:0] r_held_value;

  initial begin
    axi_edges = 0;
    axi_seen_before = 1;
    before_write_offered = 0;
    before_read_offered = 0;
    before_open = 0;
    outstanding = 0;
    outstanding_write = 0;
    b_held = 0;
    r_held = 0;
    b_held_resp = 0;
    r_held_value = 0;
    for (int i = 0; i < 4; i++)
      axi_rstn_edge[i] = 0;
  end

  task automatic monitor_axi();
    longint c;
    longint edge_number;
    bit axi_seen;
    bit core_seen;
    bit write_offered;

    c = cycle;
    edge_number = axi_edges + 1;
    axi_seen = (edge_number < 3) ? 1'b1 : !axi_rstn_edge[int'((edge_number - 2) % 4)];
    core_seen = (c < 3) ? 1'b1 : !rstn_hist[slot(c - 2)];
    axi_blocked_hist[slot(c)] = axi_seen || core_seen;
    axi_rstn_edge[int'(edge_number % 4)] = axi_rst_n;
    axi_edges = edge_number;
    if (c < checks_from) begin
      axi_seen_before = axi_seen;
      return;
    end

    // handshake rules
    write_offered = s_axi_awvalid && s_axi_wvalid;
    if (s_axi_awready !== s_axi_wready)
      fail($sformatf("awready %0d and wready %0d differ", s_axi_awready, s_axi_wready));
    if (s_axi_awready && !(before_write_offered && before_open))
      fail("awready raised without both valids, or while busy or in reset, at the edge before");
    if (s_axi_arready && !(before_read_offered && before_open))
      fail("arready raised without arvalid, with a complete write offered, or while busy or in reset");

    // responses
    if (axi_seen_before) begin
      if (s_axi_bvalid || s_axi_rvalid)
        fail("response valid after the bridge saw its reset");
      outstanding = 0;
      b_held = 0;
      r_held = 0;
    end
    if (s_axi_bvalid && !(outstanding && outstanding_write))
      fail("bvalid without an accepted write");
    if (s_axi_rvalid && !(outstanding && !outstanding_write))
      fail("rvalid without an accepted read");
    if (b_held && !(s_axi_bvalid && s_axi_bresp == b_held_resp))
      fail("write response changed before it was taken");
    if (r_held && !(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == r_held_value))
      fail("read response changed before it was taken");
    b_held = s_axi_bvalid && !s_axi_bready;
    b_held_resp = s_axi_bresp;
    r_held = s_axi_rvalid && !s_axi_rready;
    r_held_value = {s_axi_rresp, s_axi_rdata};

    // one access at a time
    if (s_axi_bvalid && s_axi_bready)
      outstanding = 0;
    if (s_axi_rvalid && s_axi_rready)
      outstanding = 0;
    if ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready)) begin
      if (outstanding)
        fail("a second access accepted while one is open");
      outstanding = 1;
      outstanding_write = s_axi_awvalid && s_axi_awready;
    end
    axi_seen_before = axi_seen;
    before_write_offered = write_offered;
    before_read_offered = s_axi_arvalid && !write_offered;
    before_open = !(axi_seen || core_seen) && !outstanding;
  endtask

  always @(sample_tick) begin
    monitor_core();
    if (axi_edge_next)
      monitor_axi();
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: run %s still going at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(drive_tick)
    drive_inputs();

  // First axi_clk edge, after a reset asserted in cycle from, at which the bridge sees neither reset.
  // An access offered by then completes at the axi_clk edge after it.
  function automatic longint reopen_edge(input longint from);
    bit blocked;
    blocked = 0;
    for (longint c = from; c <= cycle; c++) begin
      if (c % 2 == 1 && axi_blocked_hist[slot(c)])
        blocked = 1;
      if (c % 2 == 1 && blocked && !axi_blocked_hist[slot(c)])
        return c;
    end
    return -1;
  endfunction

  // AXI master
  // Accesses start at the first clk falling edge after an axi_clk rising edge and look at the
  // slave just before each axi_clk rising edge. Every task returns at a drive point.
  longint write_accept_cycle;
  longint read_accept_cycle;
  int bready_delay;
  int rready_delay;

  initial begin
    write_accept_cycle = -1;
    read_accept_cycle = -1;
    bready_delay = 0;
    rready_delay = 0;
  end

  task automatic axi_drive_point();
    do
      @(drive_tick);
    while (!axi_clk);
  endtask

  task automatic axi_sample_point();
    do
      @(sample_tick);
    while (!axi_edge_next);
  endtask

  // The handshakes live in one process per direction, which keeps each call small in the generated code
  bit write_pending;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [1:0] write_response;
  bit write_aborted;
  bit write_checked;
  logic [1:0] write_expected;
  bit read_pending;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit read_aborted;
  bit read_checked;
  logic [1:0] read_expected;
  bit read_compared;
  logic [31:0] read_expected_data;
  logic [31:0] read_mask;

  task automatic perform_write();
    int waited;
    int held;

    write_response = 2'b01;
    axi_drive_point();
    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_wstrb = write_strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    forever begin
      axi_sample_point();
      if (!axi_rst_n) begin
        write_aborted = 1;
        return;
      end
      if (s_axi_awready)
        break;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to 0x%03h never accepted", write_address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        write_aborted = 1;
        return;
      end
    end
    write_accept_cycle = cycle;
    axi_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = (bready_delay == 0);
    held = 0;
    waited = 0;
    forever begin
      axi_sample_point();
      if (!axi_rst_n) begin
        write_aborted = 1;
        return;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        write_response = s_axi_bresp;
        break;
      end
      if (s_axi_bvalid)
        held++;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no write response for 0x%03h", write_address));
        write_aborted = 1;
        return;
      end
      if (held >= bready_delay) begin
        axi_drive_point();
        s_axi_bready = 1'b1;
      end
    end
    axi_drive_point();
    s_axi_bready = 1'b0;
  endtask

  task automatic perform_read();
    int waited;
    int held;

    read_data = '0;
    read_response = 2'b01;
    axi_drive_point();
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    forever begin
      axi_sample_point();
      if (!axi_rst_n) begin
        read_aborted = 1;
        return;
      end
      if (s_axi_arready)
        break;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03h never accepted", read_address));
        s_axi_arvalid = 1'b0;
        read_aborted = 1;
        return;
      end
    end
    read_accept_cycle = cycle;
    axi_drive_point();
    s_axi_arvalid = 1'b0;
    s_axi_rready = (rready_delay == 0);
    held = 0;
    waited = 0;
    forever begin
      axi_sample_point();
      if (!axi_rst_n) begin
        read_aborted = 1;
        return;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_data = s_axi_rdata;
        read_response = s_axi_rresp;
        break;
      end
      if (s_axi_rvalid)
        held++;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no read response for 0x%03h", read_address));
        read_aborted = 1;
        return;
      end
      if (held >= rready_delay) begin
        axi_drive_point();
        s_axi_rready = 1'b1;
      end
    end
    axi_drive_point();
    s_axi_rready = 1'b0;
  endtask

  initial begin
    write_pending = 0;
    forever begin
      wait (write_pending);
      perform_write();
      if (write_checked && write_aborted)
        fail($sformatf("write to 0x%03h cut off", write_address));
      if (write_checked && !write_aborted && write_response !== write_expected)
        fail($sformatf("write 0x%08h to 0x%03h (strobe %b): response %b, expected %b", write_data, write_address,
                       write_strobe, write_response, write_expected));
      if (write_checked && !write_aborted && write_response === OKAY)
        model_write(write_address, write_data, write_strobe);
      write_pending = 0;
    end
  end

  initial begin
    read_pending = 0;
    forever begin
      wait (read_pending);
      perform_read();
      if (read_checked && read_aborted)
        fail($sformatf("read of 0x%03h cut off", read_address));
      if (read_checked && !read_aborted && read_response !== read_expected)
        fail($sformatf("read of 0x%03h: response %b, expected %b", read_address, read_response, read_expected));
      if (!read_aborted && read_response[1] && read_data !== 32'h0)
        fail($sformatf("read of 0x%03h answered %b with data 0x%08h", read_address, read_response, read_data));
      if (read_compared && (read_data & read_mask) !== (read_expected_data & read_mask))
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", read_address, read_data,
                       read_expected_data, read_mask));
      read_pending = 0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    write_checked = 0;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_aborted = 0;
    write_pending = 1;
    wait (!write_pending);
    response = write_response;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_checked = 0;
    read_compared = 0;
    read_address = address;
    read_aborted = 0;
    read_pending = 1;
    wait (!read_pending);
    data = read_data;
    response = read_response;
  endtask

  // Register model of accepted writes
  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe,
                                        input logic [31:0] field);
    logic [31:0] mask;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}} & field;
    return (old & ~mask) | (data & mask);
  endfunction

  function automatic void model_write(input logic [11:0] byte_address, input logic [31:0] data,
                                     input logic [3:0] strobe);
    logic [11:0] address;
    int index;
    address = {byte_address[11:2], 2'b00};
    case (address)
      REG_IRQ_ENABLE: model_irq_enable = merge(model_irq_enable, data, strobe, 32'h3);
      REG_CHAIN: model_chain = merge(model_chain, data, strobe, 32'h7);
      REG_OBS_DELAY: model_obs_delay = merge(model_obs_delay, data, strobe, 32'hFF);
      REG_SYNC_DELAY: model_sync_delay = merge(model_sync_delay, data, strobe, 32'hFF);
      REG_GAIN: model_gain = merge(model_gain, data, strobe, 32'hFFFF_FFFF);
      REG_LOADING: model_loading = merge(model_loading, data, strobe, 32'hFFFF_FFFF);
      REG_MEM_PAGE: model_mem_page = merge(model_mem_page, data, strobe, 32'h7);
      default: begin
        if (address >= REG_SHADOW && address < REG_SHADOW + 12'(4 * k_count)) begin
          index = int'((address - REG_SHADOW) >> 2);
          shadow_model[index] = merge(shadow_model[index], data, strobe, 32'hFFFF_FFFF);
          shadow_python = -1;
        end
      end
    endcase
  endfunction

  // Register access with checks
  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hF);
    write_checked = 1;
    write_expected = expected;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_aborted = 0;
    write_pending = 1;
    wait (!write_pending);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected = OKAY);
    read_checked = 1;
    read_compared = 0;
    read_expected = expected;
    read_address = address;
    read_aborted = 0;
    read_pending = 1;
    wait (!read_pending);
    data = read_data;
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF);
    read_checked = 1;
    read_compared = 1;
    read_expected = OKAY;
    read_expected_data = expected;
    read_mask = mask;
    read_address = address;
    read_aborted = 0;
    read_pending = 1;
    wait (!read_pending);
  endtask

  task automatic command(input logic [31:0] bits, input logic [1:0] expected = OKAY);
    write_register(REG_CTRL, bits, expected);
    if (expected === OKAY && bits == CTRL_ARM)
      model_armed = 1;
    if (expected === OKAY && bits == CTRL_DISARM) begin
      model_armed = 0;
      model_counting = 0;
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
  endtask

  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask = STATUS_BITS);
    check_register(REG_STATUS, expected, mask);
  endtask

  task automatic clear_status(input logic [31:0] bits);
    write_register(REG_STATUS, bits);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int timeout,
                             output logic [31:0] status);
    longint deadline;
    deadline = cycle + timeout;
    forever begin
      read_status(status);
      if ((status & mask) == value)
        return;
      if (cycle > deadline) begin
        fail($sformatf("STATUS 0x%03h never reached 0x%03h under mask 0x%03h", status, value, mask));
        return;
      end
    end
  endtask

  task automatic check_register_file(input bit with_sets = 1);
    check_register(REG_IRQ_ENABLE, model_irq_enable);
    check_register(REG_CHAIN, model_chain);
    check_register(REG_OBS_DELAY, model_obs_delay);
    check_register(REG_SYNC_DELAY, model_sync_delay);
    check_register(REG_GAIN, model_gain);
    check_register(REG_LOADING, model_loading);
    check_register(REG_MEM_PAGE, model_mem_page);
    check_register(REG_CTRL, 32'h0);
    for (int k = 0; k < (with_sets ? k_count : 0); k++) begin
      check_register(REG_SHADOW + 12'(4 * k), shadow_model[k]);
      check_register(REG_ACTIVE + 12'(4 * k), set_table[active_id][k]);
    end
  endtask

  task automatic write_shadow(input coef_set_t words, input int python_index);
    for (int k = 0; k < k_count; k++)
      write_register(REG_SHADOW + 12'(4 * k), words[k]);
    shadow_python = python_index;
  endtask

  task automatic check_set(input logic [11:0] base, input coef_set_t words, input string what);
    logic [31:0] data;
    for (int k = 0; k < k_count; k++) begin
      read_register(base + 12'(4 * k), data);
      if (data !== words[k])
        fail($sformatf("%s[%0d] reads 0x%08h, expected 0x%08h", what, k, data, words[k]));
    end
  endtask

  // Swaps on a strobe the bench places itself
  task automatic swap_at(input longint strobe_cycle);
    if (strobe_cycle <= cycle)
      fail("swap strobe scheduled in the past");
    sync_pulse_at[strobe_cycle] = 1;
    wait_until(strobe_cycle + longint'(model_sync_delay[7:0]) + 3);
    if (model_armed)
      fail("bench bank model still armed after its strobe");
  endtask

  task automatic arm_and_swap(input int delay);
    if (model_sync_delay != delay)
      write_register(REG_SYNC_DELAY, delay);
    command(CTRL_ARM);
    swap_at(cycle + 3);
  endtask

  // Memory window
  task automatic read_window(input int page, input int word, output logic [63:0] data,
                             input logic [1:0] expected = OKAY);
    logic [31:0] low;
    logic [31:0] high;
    if (model_mem_page != page)
      write_register(REG_MEM_PAGE, page);
    read_register(REG_MEM_LO + 12'(8 * word), low, expected);
    read_register(REG_MEM_HI + 12'(8 * word), high, expected);
    data = {high, low};
  endtask

  task automatic write_window(input int page, input int word, input logic [63:0] data,
                              input logic [1:0] expected = OKAY);
    if (model_mem_page != page)
      write_register(REG_MEM_PAGE, page);
    write_register(REG_MEM_LO + 12'(8 * word), data[31:0], expected);
    write_register(REG_MEM_HI + 12'(8 * word), data[63:32], expected);
  endtask

  // Captures
  // The window start is only known to within a few cycles, so it is found by matching the first
  // captured DAC word against the bench's record of the DAC pins.
  task automatic start_capture(output longint command_cycle);
    command(CTRL_CAPTURE);
    command_cycle = write_accept_cycle;
  endtask

  // Offers the CAPTURE write in cycle at, which must be in the future and follow an axi_clk edge
  task automatic capture_at(input longint at, output longint command_cycle);
    if (at % 2 != 0 || at - 2 < cycle)
      fail($sformatf("capture cannot be offered in cycle %0d", at));
    wait_until(at - 2);
    start_capture(command_cycle);
  endtask

  task automatic finish_capture(input bit expect_valid);
    logic [31:0] status;
    wait_status(CAPTURE_BUSY, 0, 4000, status);
    if (expect_valid)
      expect_equal(status & (CAPTURE_VALID | CAPTURE_ERROR), CAPTURE_VALID, "STATUS after a clean capture");
    else
      expect_equal(status & (CAPTURE_VALID | CAPTURE_ERROR), CAPTURE_ERROR, "STATUS after a broken capture");
  endtask

  task automatic find_window_start(input longint command_cycle, output longint start);
    logic [63:0] word;
    int match_count;
    read_window(0, 0, word);
    if (word[31:24] !== 0 || word[63:56] !== 0)
      fail($sformatf("DAC word 0 has bits set outside the samples: 0x%016h", word));
    start = -1;
    match_count = 0;
    for (longint c = command_cycle + 1; c <= command_cycle + 80; c++) begin
      if (dac_hist[slot(c)][23:0] == word[23:0] && dac_hist[slot(c + 1)][23:0] == word[55:32]) begin
        if (start < 0)
          start = c;
        match_count++;
      end
    end
    if (start < 0)
      fail($sformatf("first captured DAC word 0x%016h match_count no DAC output after the command", word));
    else if (match_count > 1)
      $display("NOTE window start 0x%016h matches %0d cycles, taking cycle %0d", word, match_count, start);
    else
      $display("NOTE capture window starts %0d cycles after the command was accepted", start - command_cycle);
  endtask

  task automatic find_window_start_from_obs(input longint command_cycle, input int delay, output longint start);
    logic [63:0] word;
    read_window(2, 0, word);
    start = -1;
    for (longint c = command_cycle + 1; c <= command_cycle + 80; c++)
      if (obs_hist[slot(c + delay)][23:0] == word[23:0] && obs_hist[slot(c + delay + 1)][23:0] == word[55:32]
          && start < 0)
        start = c;
    if (start < 0)
      fail($sformatf("first captured observation word 0x%016h match_count nothing after the command", word));
  endtask

  function automatic logic [23:0] captured_dac(input longint start, input int k);
    return dac_hist[slot(start + k)][23:0];
  endfunction

  function automatic logic [23:0] captured_obs(input longint start, input int delay, input int k);
    return obs_hist[slot(start + k + delay)][23:0];
  endfunction

  // Capture readback
  task automatic check_capture_word(input longint start, input int delay, input int page, input int address);
    logic [63:0] word;
    logic [63:0] expected;
    int stream_word;
    read_window(page, address, word);
    stream_word = (page % 2) * 256 + address;
    if (page < 2)
      expected = {8'h0, captured_dac(start, 2 * stream_word + 1), 8'h0, captured_dac(start, 2 * stream_word)};
    else
      expected = {8'h0, captured_obs(start, delay, 2 * stream_word + 1), 8'h0,
                  captured_obs(start, delay, 2 * stream_word)};
    expect_equal(word, expected, $sformatf("capture page %0d word %0d", page, address));
  endtask

  task automatic check_capture_memory(input longint start, input int delay, input int step);
    for (int page = 0; page < 4; page++)
      for (int address = 0; address < 256; address += step)
        check_capture_word(start, delay, page, address);
  endtask

  // Gram SRAM against the model's image
  task automatic check_gram_image(input int first, input bit from_singular);
    logic [63:0] word;
    logic [63:0] expected;
    for (int address = 0; address < gram_used; address++) begin
      read_window(GRAM_PAGE, address, word);
      expected = from_singular ? singular_gram[address] : workload_gram[first + address];
      expect_equal(word, expected, $sformatf("Gram word %0d after the update", address));
    end
  endtask

  task automatic wait_irq(input bit level, input int timeout, output longint seen_cycle);
    longint deadline;
    deadline = cycle + timeout;
    seen_cycle = -1;
    forever begin
      axi_sample_point();
      if (irq == level) begin
        seen_cycle = cycle;
        break;
      end
      if (cycle > deadline) begin
        fail($sformatf("irq never went to %0d", level));
        break;
      end
    end
    axi_drive_point();
  endtask

  task automatic check_irq(input bit level);
    wait_cycles(8);
    if (irq !== level)
      fail($sformatf("irq %0d, expected %0d", irq, level));
  endtask

  // Start and end of every run
  task automatic start_run();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wait_cycles(24);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(8);
  endtask

  task automatic check_identity();
    logic [31:0] id;
    read_register(REG_ID, id);
    if (id !== {16'h4D44, 8'h01, 4'(taps), 4'(k_count)})
      fail($sformatf("ID 0x%08h, expected 0x%08h for the bench's %0d taps", id,
                     {16'h4D44, 8'h01, 4'(taps), 4'(k_count)}, taps));
  endtask

  task automatic finish_run();
    wait_cycles(32);
    if (python_loaded && python_checked > 0)
      $display("NOTE %0d DAC samples compared with the reference model's own output", python_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Case loading
  function automatic void set_taps(input logic [31:0] value);
    taps = int'(value);
    k_count = 4 * taps + 1;
    gram_used = k_count * (k_count + 1) / 2 + k_count;
    if (taps < 1 || taps > 3)
      fail($sformatf("case files give %0d taps", taps));
  endfunction

  task automatic load_workload();
    $readmemh("tests/cases/workload_param.hex", workload_param);
    $readmemh("tests/cases/workload_tx.hex", workload_tx);
    $readmemh("tests/cases/workload_coef.hex", workload_coef);
    $readmemh("tests/cases/workload_dac.hex", workload_dac);
    $readmemh("tests/cases/workload_obs.hex", workload_obs);
    $readmemh("tests/cases/workload_solved.hex", workload_solved);
    $readmemh("tests/cases/workload_gram.hex", workload_gram);
    set_taps(workload_param[0]);
    stream_length = int'(workload_param[1]);
    for (int i = 0; i < stream_length; i++)
      stream_table[i] = workload_tx[i];
    python_loaded = 1;
    python_length = stream_length;
    python_sets = int'(workload_param[11]);
    for (int i = 0; i < python_sets * python_length; i++)
      python_dac[i] = workload_dac[i];
  endtask

  task automatic load_saturation();
    $readmemh("tests/cases/saturation_param.hex", saturation_param);
    $readmemh("tests/cases/saturation_tx.hex", saturation_tx);
    $readmemh("tests/cases/saturation_coef.hex", saturation_coef);
    $readmemh("tests/cases/saturation_dac.hex", saturation_dac);
    set_taps(saturation_param[0]);
    stream_length = int'(saturation_param[1]);
    for (int i = 0; i < stream_length; i++)
      stream_table[i] = saturation_tx[i];
    python_loaded = 1;
    python_length = stream_length;
    python_sets = int'(saturation_param[2]);
    for (int i = 0; i < python_sets * python_length; i++)
      python_dac[i] = saturation_dac[i];
  endtask

  function automatic coef_set_t workload_set(input int which);
    coef_set_t result;
    result = '0;
    for (int k = 0; k < k_count; k++)
      result[k] = (which < 0) ? workload_coef[k] : workload_solved[which * k_count + k];
    return result;
  endfunction

  function automatic coef_set_t saturation_set(input int which);
    coef_set_t result;
    result = '0;
    for (int k = 0; k < k_count; k++)
      result[k] = saturation_coef[which * k_count + k];
    return result;
  endfunction

  // Refused accesses
  // Each one must answer SLVERR and set STATUS.refused, so the flag is cleared after every one.
  localparam logic [31:0] GRAM_MARK = 32'h6A7E_0000;
  localparam logic [31:0] HOLD_CAPTURE = 32'h5EED_0C0C;
  localparam logic [31:0] HOLD_UPDATE = 32'h5EED_0D0D;

  task automatic refused_write(input logic [11:0] address, input logic [31:0] data);
    write_register(address, data, SLVERR);
    check_status(REFUSED, REFUSED);
    clear_status(REFUSED);
  endtask

  task automatic refused_read(input logic [11:0] address);
    logic [31:0] data;
    read_register(address, data, SLVERR);
    check_status(REFUSED, REFUSED);
    clear_status(REFUSED);
  endtask

  // Words at both ends of the Gram image, which the first sample of any Gram pass overwrites
  task automatic check_gram_marks();
    logic [63:0] word;
    read_window(GRAM_PAGE, 0, word);
    expect_equal(word, {GRAM_MARK, 32'h0}, "Gram word 0 after a refused UPDATE");
    read_window(GRAM_PAGE, gram_used - 1, word);
    expect_equal(word, {GRAM_MARK, 32'h1}, "last Gram word after a refused UPDATE");
  endtask

  // Refused capture-page accesses at word base + 60 * page of each page
  task automatic refuse_capture_pages(input int base);
    for (int page = 0; page < 4; page++) begin
      write_register(REG_MEM_PAGE, page);
      refused_read(((page % 2 == 0) ? REG_MEM_LO : REG_MEM_HI) + 12'(8 * (base + 60 * page)));
      refused_write(REG_MEM_HI + 12'(8 * (base + 60 * page)), 32'hBAD0_0000 | 32'(page));
    end
    refused_write(REG_MEM_LO + 12'(8 * base), 32'hBAD0_0100);
  endtask

  task automatic refusals_during_capture();
    logic [63:0] word;
    logic [31:0] status;

    refused_write(REG_CTRL, CTRL_UPDATE);
    refused_write(REG_CTRL, CTRL_CAPTURE);
    check_status(CAPTURE_BUSY);
    refuse_capture_pages(10);

    // the Gram page stays open, and the held MEM_LO data is still the last accepted one
    write_register(REG_MEM_PAGE, GRAM_PAGE);
    write_register(REG_MEM_HI + 12'(8 * 60), 32'h0000_0060);
    read_window(GRAM_PAGE, 60, word);
    expect_equal(word, {32'h0000_0060, HOLD_CAPTURE}, "Gram word 60 written during a capture");
    read_status(status);
    if (status !== CAPTURE_BUSY)
      fail($sformatf("STATUS 0x%03h: the capture did not outlast the refused accesses", status));
  endtask

  // Sustained workload and the captures it starts from
  longint workload_first_command;
  longint window_start;

  task automatic workload_prefix(input int contend, output int start_offset);
    int loop_delay;

    loop_delay = int'(workload_param[3]);
    obs_chain = 3'(workload_param[2]);
    write_register(REG_CHAIN, workload_param[2]);
    write_register(REG_OBS_DELAY, loop_delay);
    write_register(REG_GAIN, workload_param[4]);
    write_register(REG_LOADING, workload_param[5]);
    write_register(REG_SYNC_DELAY, workload_param[6]);
    write_register(REG_IRQ_ENABLE, 32'h1);
    write_shadow(workload_set(-1), 1);

    // transmit and PA observation
    tx_stream_base = cycle + 8;
    tx_mode = TX_STREAM;
    obs_pa_base = tx_stream_base + 12 + loop_delay;
    obs_mode = OBS_PA;
    first_valid_in = -1;
    first_valid_out = -1;
    workload_first_command = tx_stream_base;

    // predistorter swapped in
    command(CTRL_ARM);
    sync_pulse_at[tx_stream_base + longint'(workload_param[7]) - longint'(workload_param[6]) - 1] = 1;
    if (tx_stream_base + longint'(workload_param[7]) - longint'(workload_param[6]) - 1 <= cycle)
      fail("configuration took too long for the scheduled swap");

    wait_until(tx_stream_base + longint'(workload_param[7]) + 40);
    check_status(SWAPPED);
    check_set(REG_ACTIVE, workload_set(-1), "ACTIVE after the first swap");
    clear_status(SWAPPED);
    workload_capture(0, contend, start_offset);
  endtask

  // Captures the window whose command falls on the capture stream index of the case files, the
  // given number of stream periods later, so that the precomputed solutions apply.
  task automatic workload_capture(input int periods, input int contend, output int start_offset);
    longint command_cycle;
    longint stream_start;
    logic [63:0] word;
    int loop_delay;

    loop_delay = int'(workload_param[3]);
    wait_until(tx_stream_base + longint'(workload_param[8]) + longint'(periods) * longint'(stream_length));
    start_capture(command_cycle);

    case (contend)
      1: begin
        read_window(0, 3, word, SLVERR);
        write_register(REG_MEM_LO + 12'(8 * 5), 32'h1234, SLVERR);
        write_register(REG_MEM_HI + 12'(8 * 5), 32'h5678, SLVERR);
        write_register(REG_CHAIN, 3'(workload_param[2]) + 1, SLVERR);
        write_register(REG_OBS_DELAY, 7, SLVERR);
        command(CTRL_CAPTURE, SLVERR);
        command(CTRL_UPDATE, SLVERR);
        read_window(GRAM_PAGE, 3, word);
        read_window(2, 100, word, SLVERR);
        check_status(CAPTURE_BUSY | REFUSED, CAPTURE_BUSY | REFUSED | UPDATE_BUSY);
        clear_status(REFUSED);
        check_status(CAPTURE_BUSY, CAPTURE_BUSY | REFUSED);
      end
      2: refusals_during_capture();
      default: ;
    endcase

    finish_capture(1);
    find_window_start(command_cycle, window_start);
    stream_start = (window_start - 12 - tx_stream_base) % longint'(stream_length);
    start_offset = int'(stream_start - longint'(workload_param[9]));
    if (window_start < 0 || start_offset < 0 || start_offset >= int'(workload_param[10])) begin
      fail($sformatf("window start at stream index %0d is outside the precomputed %0d starts from %0d",
                     stream_start, workload_param[10], workload_param[9]));
      start_offset = 0;
    end
    check_capture_memory(window_start, loop_delay, 51);
    for (int k = 0; k < 1024; k += 97)
      if (captured_obs(window_start, loop_delay, k) !== workload_obs[int'((stream_start + k) % stream_length)])
        fail($sformatf("observation sample %0d is not the PA model's output for DAC sample %0d", k, k));
  endtask

  task automatic run_workload();
    int offset;
    longint update_cycle;
    longint done_cycle;
    logic [31:0] status;
    coef_set_t solved;

    load_workload();
    start_run();
    check_identity();
    $display("FIGURE coefficients %0d", k_count);
    workload_prefix(0, offset);
    if (first_valid_in < 0 || first_valid_out < 0)
      fail("no sample reached the DAC");
    else
      $display("FIGURE latency_cycles %0d", first_valid_out - first_valid_in);

    // update under transmit
    command(CTRL_UPDATE);
    update_cycle = write_accept_cycle;
    count_from = cycle + 1;
    count_to = count_from + 16384;
    wait_irq(1, 200000, done_cycle);
    $display("FIGURE update_cycles %0d", done_cycle - update_cycle);
    check_status(CAPTURE_VALID | UPDATE_DONE);
    solved = workload_set(offset);
    check_set(REG_SHADOW, solved, "SHADOW after the update");
    check_set(REG_ACTIVE, set_table[active_id], "ACTIVE during the update");
    shadow_model = solved;
    shadow_python = -1;
    check_gram_image(offset * gram_used, 0);
    wait_until(count_to);
    $display("FIGURE dac_samples %0d", counted_samples);
    $display("FIGURE dac_cycles %0d", count_to - count_from);

    clear_status(UPDATE_DONE);
    check_irq(0);
    check_status(CAPTURE_VALID);

    // swap to the solved set
    arm_and_swap(int'(workload_param[6]));
    check_status(CAPTURE_VALID | SWAPPED);
    check_set(REG_ACTIVE, solved, "ACTIVE after the swap");
    clear_status(SWAPPED);
    wait_cycles(2048);
    $display("FIGURE transmit_from_ns %0d", longint'(real'(workload_first_command) * period_ns));
    $display("FIGURE transmit_to_ns %0d", longint'(real'(cycle) * period_ns));
  endtask

  // Requests that meet on one resource
  task automatic run_contention();
    int offset;
    logic [31:0] status;
    logic [31:0] data;
    logic [63:0] word;
    logic [1:0] response;
    coef_set_t solved;
    bit armed;
    bit over;
    int attempts;
    int index;

    load_workload();
    start_run();
    check_identity();
    workload_prefix(1, offset);
    solved = workload_set(offset);

    // ARM before UPDATE
    command(CTRL_ARM);
    check_status(CAPTURE_VALID | ARMED);
    command(CTRL_UPDATE, SLVERR);
    write_register(REG_SHADOW + 12'(8), 32'h1111_2222, SLVERR);
    check_status(CAPTURE_VALID | ARMED | REFUSED);
    check_set(REG_SHADOW, shadow_model, "SHADOW after refused writes");
    clear_status(REFUSED);
    command(CTRL_ARM);
    check_status(CAPTURE_VALID | ARMED);
    command(CTRL_DISARM);
    command(CTRL_DISARM);
    check_status(CAPTURE_VALID);

    // UPDATE during a countdown
    write_shadow(identity_set, 0);
    write_register(REG_SYNC_DELAY, 150);
    command(CTRL_ARM);
    sync_pulse_at[cycle + 3] = 1;
    wait_cycles(20);
    command(CTRL_UPDATE, SLVERR);
    write_register(REG_SHADOW, 32'h0, SLVERR);
    wait_cycles(160);
    check_status(CAPTURE_VALID | SWAPPED | REFUSED);
    check_set(REG_ACTIVE, identity_set, "ACTIVE after the countdown");
    clear_status(SWAPPED | REFUSED);

    // UPDATE before ARM. Strobes come in every cycle and ARM is retried until it is accepted, so
    // every DAC sample must come from the written set or the solved one, never from a mix.
    write_register(REG_SYNC_DELAY, 0);
    alternate_id = add_set(solved, -1);
    sync_hold = 1;
    command(CTRL_UPDATE);
    shadow_python = -1;
    command(CTRL_UPDATE, SLVERR);
    command(CTRL_CAPTURE, SLVERR);
    read_window(0, 9, word, SLVERR);
    read_window(GRAM_PAGE, 9, word, SLVERR);
    read_window(GRAM_PAGE, 200, word, DECERR);
    write_register(REG_GAIN, 32'h0000_1000, SLVERR);
    write_register(REG_LOADING, 32'h3F80_0000, SLVERR);

    // Near the end of the update any of these may be the first to find it done, so each is
    // harmless when accepted, and after that the next ARM must be accepted.
    armed = 0;
    over = 0;
    attempts = 0;
    while (!armed && attempts < 20000) begin
      attempts++;
      axi_write(REG_CTRL, CTRL_ARM, 4'hF, response);
      if (response === OKAY) begin
        armed = 1;
        break;
      end
      if (response !== SLVERR || over)
        fail($sformatf("ARM answered %b during the update, %0s", response, over ? "after it ended" : "while busy"));
      index = attempts % k_count;
      case (attempts % 6)
        0: axi_write(REG_SHADOW + 12'(4 * index), solved[index], 4'hF, response);
        1: axi_write(REG_GAIN, workload_param[4], 4'hF, response);
        2: axi_write(REG_LOADING, workload_param[5], 4'hF, response);
        3: axi_read(REG_MEM_LO + 12'(8 * (attempts % 128)), data, response);
        4: begin
          axi_read(REG_ACTIVE + 12'(4 * index), data, response);
          expect_equal(data, identity_set[index], "ACTIVE while the update runs");
          response = SLVERR;
        end
        default: axi_read(REG_STATUS, data, response);
      endcase
      if (attempts % 6 == 5) begin
        over = !(data & UPDATE_BUSY);
        if (over && !(data & UPDATE_DONE))
          fail($sformatf("STATUS 0x%03h shows update_busy low without update_done", data));
      end
      else if (response === OKAY)
        over = 1;
      else if (response !== SLVERR)
        fail($sformatf("access %0d during the update answered %b", attempts % 6, response));
    end
    if (!armed)
      fail("no ARM accepted after the update");
    wait_cycles(8);
    read_status(status);
    expect_equal(status & (UPDATE_BUSY | UPDATE_DONE | UPDATE_ERROR | ARMED | SWAPPED | REFUSED),
                 UPDATE_DONE | SWAPPED | REFUSED, "STATUS after the first accepted ARM");
    check_set(REG_ACTIVE, solved, "ACTIVE after the swap that followed the update");
    check_set(REG_SHADOW, solved, "SHADOW after the update");
    sync_hold = 0;
    active_id = alternate_id;
    alternate_id = -1;
    shadow_model = solved;
    model_armed = 0;
    model_counting = 0;
    clear_status(UPDATE_DONE | SWAPPED | REFUSED);
    check_register(REG_GAIN, workload_param[4]);
    check_register(REG_LOADING, workload_param[5]);
    $display("NOTE %0d ARM commands refused during the update", attempts - 1);

    // write and read together
    fork
      write_register(REG_SYNC_DELAY, 32'h5A);
      check_register(REG_SYNC_DELAY, 32'h5A);
    join
    if (!(write_accept_cycle < read_accept_cycle))
      fail($sformatf("read accepted at %0d, not after the write at %0d", read_accept_cycle, write_accept_cycle));

    // AW alone, then a read
    axi_drive_point();
    s_axi_awaddr = REG_SYNC_DELAY;
    s_axi_awvalid = 1'b1;
    check_register(REG_SYNC_DELAY, 32'h5A);
    s_axi_wdata = 32'h33;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    do
      axi_sample_point();
    while (!s_axi_awready);
    axi_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    do
      axi_sample_point();
    while (!s_axi_bvalid);
    expect_equal(s_axi_bresp, OKAY, "write completed after the data");
    axi_drive_point();
    s_axi_bready = 1'b0;
    model_sync_delay = 32'h33;

    // W alone, then a read
    axi_drive_point();
    s_axi_wdata = 32'h44;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    check_register(REG_SYNC_DELAY, 32'h33);
    write_register(REG_SYNC_DELAY, 32'h44);
    check_register(REG_SYNC_DELAY, 32'h44);

    // responses held back
    bready_delay = 12;
    fork
      write_register(REG_OBS_DELAY, 32'h21);
      begin
        wait_cycles(6);
        check_register(REG_OBS_DELAY, 32'h21);
      end
    join
    if (!(read_accept_cycle > write_accept_cycle + 24))
      fail("a read was accepted while a write response was held back");
    bready_delay = 0;
    rready_delay = 10;
    fork
      check_register(REG_OBS_DELAY, 32'h21);
      begin
        wait_cycles(6);
        write_register(REG_OBS_DELAY, 32'h22);
      end
    join
    rready_delay = 0;
    if (!(write_accept_cycle > read_accept_cycle + 20))
      fail("a write was accepted while a read response was held back");
    check_register_file();
  endtask

  // Capture and update against the single-port capture SRAMs
  task automatic run_refusals();
    int offset;
    int periods;
    int loop_delay;
    longint command_cycle;
    longint done_cycle;
    logic [63:0] word;
    coef_set_t solved;

    load_workload();
    start_run();
    check_identity();
    loop_delay = int'(workload_param[3]);
    write_window(GRAM_PAGE, 0, {GRAM_MARK, 32'h0});
    write_window(GRAM_PAGE, gram_used - 1, {GRAM_MARK, 32'h1});

    // UPDATE with no capture, then after a capture without observation
    refused_write(REG_CTRL, CTRL_UPDATE);
    wait_cycles(40);
    check_status(0);
    start_capture(command_cycle);
    finish_capture(0);
    refused_write(REG_CTRL, CTRL_UPDATE);
    wait_cycles(40);
    check_status(CAPTURE_ERROR);
    clear_status(CAPTURE_ERROR);
    check_gram_marks();
    check_set(REG_SHADOW, shadow_model, "SHADOW after refused UPDATE commands");

    // capture with refused accesses while it runs
    write_register(REG_MEM_PAGE, GRAM_PAGE);
    write_register(REG_MEM_LO + 12'(8 * 60), HOLD_CAPTURE);
    workload_prefix(2, offset);
    for (int page = 0; page < 4; page++)
      check_capture_word(window_start, loop_delay, page, 10 + 60 * page);
    check_gram_marks();
    check_status(CAPTURE_VALID);

    // update with refused accesses while it runs
    write_register(REG_MEM_PAGE, GRAM_PAGE);
    write_register(REG_MEM_LO + 12'(8 * 61), HOLD_UPDATE);
    command(CTRL_UPDATE);
    refused_write(REG_CTRL, CTRL_CAPTURE);
    check_status(CAPTURE_VALID | UPDATE_BUSY);
    refused_write(REG_CTRL, CTRL_UPDATE);
    refuse_capture_pages(20);
    write_register(REG_MEM_PAGE, GRAM_PAGE);
    refused_read(REG_MEM_HI + 12'(8 * 5));
    refused_write(REG_MEM_LO + 12'(8 * 5), 32'hBAD0_0200);
    refused_write(REG_MEM_HI + 12'(8 * 5), 32'hBAD0_0201);
    check_status(CAPTURE_VALID | UPDATE_BUSY);
    wait_irq(1, 200000, done_cycle);
    check_status(CAPTURE_VALID | UPDATE_DONE);
    solved = workload_set(offset);
    check_set(REG_SHADOW, solved, "SHADOW after an update that met refused accesses");
    shadow_model = solved;
    shadow_python = -1;
    check_gram_image(offset * gram_used, 0);
    for (int page = 0; page < 4; page++)
      check_capture_word(window_start, loop_delay, page, 20 + 60 * page);
    write_register(REG_MEM_PAGE, GRAM_PAGE);
    write_register(REG_MEM_HI + 12'(8 * 61), 32'h0000_0061);
    read_window(GRAM_PAGE, 61, word);
    expect_equal(word, {32'h0000_0061, HOLD_UPDATE}, "Gram word 61 after the update");
    check_status(CAPTURE_VALID | UPDATE_DONE);
    clear_status(UPDATE_DONE);
    check_irq(0);

    // a plain capture and update afterwards, one or more stream periods later
    periods = int'((cycle + 64 - tx_stream_base - longint'(workload_param[8])) / longint'(stream_length)) + 1;
    workload_capture(periods, 0, offset);
    command(CTRL_UPDATE);
    wait_irq(1, 200000, done_cycle);
    check_status(CAPTURE_VALID | UPDATE_DONE);
    solved = workload_set(offset);
    check_set(REG_SHADOW, solved, "SHADOW after the following capture and update");
    shadow_model = solved;
    check_gram_image(offset * gram_used, 0);
    clear_status(UPDATE_DONE);
    check_register_file();
  endtask

  // Capture gaps and observation delays
  task automatic run_capture();
    longint command_cycle;
    longint start;
    longint predicted;
    longint offset;
    longint offer_cycle;
    logic [31:0] status;
    logic [63:0] word;
    int delay;
    bit expect_valid;

    start_run();
    check_identity();
    write_register(REG_CHAIN, 3);
    obs_chain = 3;
    obs_mode = OBS_PATTERN;
    tx_mode = TX_RANDOM;
    wait_cycles(40);

    // delays 0 and 255, full readback
    write_register(REG_OBS_DELAY, 0);
    offer_cycle = (cycle + 20) & ~longint'(1);
    capture_at(offer_cycle, command_cycle);
    read_window(1, 7, word, SLVERR);
    write_window(3, 7, 64'h1, SLVERR);
    write_register(REG_CHAIN, 4, SLVERR);
    write_register(REG_OBS_DELAY, 9, SLVERR);
    command(CTRL_CAPTURE, SLVERR);
    command(CTRL_UPDATE, SLVERR);
    read_window(GRAM_PAGE, 0, word);
    check_status(CAPTURE_BUSY | REFUSED);
    clear_status(REFUSED);
    finish_capture(1);
    find_window_start(command_cycle, start);
    offset = start - offer_cycle;
    check_capture_memory(start, 0, 1);

    write_register(REG_OBS_DELAY, 255);
    start_capture(command_cycle);
    finish_capture(1);
    find_window_start(command_cycle, start);
    check_capture_memory(start, 255, 1);

    // gaps at the window edges
    delay = 9;
    write_register(REG_OBS_DELAY, delay);
    for (int gap_case = 0; gap_case < 7; gap_case++) begin
      offer_cycle = (cycle + 40) & ~longint'(1);
      predicted = offer_cycle + offset;
      case (gap_case)
        0: begin
          obs_invalid_at[predicted + delay - 1] = 1;
          obs_wrong_chain_at[predicted + delay + 1024] = 1;
          tx_gap_at[predicted - 1 - 12] = 1;
          tx_gap_at[predicted + 1024 - 12] = 1;
        end
        1: obs_invalid_at[predicted + delay] = 1;
        2: obs_wrong_chain_at[predicted + delay + 1023] = 1;
        3: tx_gap_at[predicted - 12] = 1;
        4: tx_gap_at[predicted + 1023 - 12] = 1;
        5: obs_wrong_chain_at[predicted + delay + 500] = 1;
        default: tx_gap_at[predicted + 700 - 12] = 1;
      endcase
      capture_at(offer_cycle, command_cycle);
      wait_status(CAPTURE_BUSY, 0, 4000, status);
      find_window_start(command_cycle, start);
      if (start != predicted)
        $display("NOTE gap case %0d: window started at %0d, predicted %0d", gap_case, start, predicted);
      expect_valid = 1;
      for (int k = 0; k < 1024; k++) begin
        if (!dac_hist[slot(start + k)][24])
          expect_valid = 0;
        if (!obs_hist[slot(start + k + delay)][24] || obs_hist[slot(start + k + delay)][27:25] != 3)
          expect_valid = 0;
      end
      if (expect_valid)
        expect_equal(status & (CAPTURE_VALID | CAPTURE_ERROR), CAPTURE_VALID,
                     $sformatf("STATUS after gap case %0d", gap_case));
      else
        expect_equal(status & (CAPTURE_VALID | CAPTURE_ERROR), CAPTURE_ERROR,
                     $sformatf("STATUS after gap case %0d", gap_case));
      if (!expect_valid) begin
        command(CTRL_UPDATE, SLVERR);
        check_status(REFUSED | CAPTURE_ERROR);
        clear_status(REFUSED);
        clear_status(CAPTURE_ERROR);
        check_status(0);
      end
      check_capture_memory(start, delay, 127);
    end

    // capture page window while idle
    write_window(1, 200, 64'h0123_4567_89AB_CDEF);
    read_window(1, 200, word);
    expect_equal(word, 64'h0123_4567_89AB_CDEF, "DAC SRAM 1 word 200 through the window");
    write_register(REG_MEM_LO + 12'(8 * 201), 32'hFFFF_FFFF, SLVERR, 4'b0111);
    check_status(REFUSED, REFUSED);
    clear_status(REFUSED);
    check_register_file();
  endtask

  // Singular Gram matrix, then the same with loading and an AXI reset during the update
  task automatic run_singular();
    longint command_cycle;
    longint start;
    longint update_cycle;
    longint done_cycle;
    logic [31:0] status;
    logic [63:0] word;
    coef_set_t previous;
    coef_set_t solved;
    logic [31:0] bad_loading [2] = '{32'h7F80_0001, 32'h7F80_0000};

    $readmemh("tests/cases/singular_param.hex", singular_param);
    $readmemh("tests/cases/singular_coef.hex", singular_coef);
    $readmemh("tests/cases/singular_solved.hex", singular_solved);
    $readmemh("tests/cases/singular_gram.hex", singular_gram);
    set_taps(singular_param[0]);
    previous = '0;
    solved = '0;
    for (int k = 0; k < k_count; k++) begin
      previous[k] = singular_coef[k];
      solved[k] = singular_solved[k];
    end

    start_run();
    check_identity();
    tx_constant = singular_param[1][23:0];
    tx_mode = TX_CONSTANT;
    obs_chain = 3'(singular_param[2]);
    obs_mode = OBS_PATTERN;
    write_register(REG_CHAIN, singular_param[2]);
    write_register(REG_OBS_DELAY, singular_param[3]);
    write_register(REG_IRQ_ENABLE, 32'h3);
    write_shadow(previous, -1);
    wait_cycles(40);
    start_capture(command_cycle);
    finish_capture(1);
    find_window_start_from_obs(command_cycle, int'(singular_param[3]), start);
    check_capture_memory(start, int'(singular_param[3]), 85);

    // observation zeroed through the window
    for (int page = 2; page < 4; page++) begin
      write_register(REG_MEM_PAGE, page);
      write_register(REG_MEM_LO, 32'h0);
      for (int address = 0; address < 256; address++)
        write_register(REG_MEM_HI + 12'(8 * address), 32'h0);
    end
    for (int address = 0; address < 256; address += 51) begin
      read_window(2, address, word);
      expect_equal(word, 64'h0, $sformatf("zeroed observation word %0d", address));
      read_window(3, 255 - address, word);
      expect_equal(word, 64'h0, $sformatf("zeroed observation word %0d", 511 - address));
    end

    // no loading, zero first pivot
    write_register(REG_LOADING, 32'h0);
    command(CTRL_UPDATE);
    wait_irq(1, 200000, done_cycle);
    check_status(CAPTURE_VALID | UPDATE_ERROR);
    check_set(REG_SHADOW, previous, "SHADOW after the failed update");
    check_set(REG_ACTIVE, identity_set, "ACTIVE after the failed update");
    write_register(REG_IRQ_ENABLE, 32'h1);
    check_irq(0);
    write_register(REG_IRQ_ENABLE, 32'h3);
    check_irq(1);
    clear_status(UPDATE_ERROR);
    check_irq(0);

    // LOADING that leaves the first pivot NaN or infinite
    foreach (bad_loading[i]) begin
      write_register(REG_LOADING, bad_loading[i]);
      command(CTRL_UPDATE);
      wait_irq(1, 200000, done_cycle);
      check_status(CAPTURE_VALID | UPDATE_ERROR);
      check_set(REG_SHADOW, previous, $sformatf("SHADOW after an update with LOADING 0x%08h", bad_loading[i]));
      clear_status(UPDATE_ERROR);
      check_irq(0);
    end

    // loaded update through two AXI resets
    write_register(REG_LOADING, singular_param[4]);
    command(CTRL_UPDATE);
    update_cycle = write_accept_cycle;
    wait_cycles(3000);
    axi_reset_pulse(40);
    read_status(status);
    $display("NOTE first AXI reset %0d cycles into the update, update_busy %0d", cycle - update_cycle,
             (status & UPDATE_BUSY) != 0);
    check_register_file();
    wait_until(update_cycle + 40000);
    axi_reset_pulse(24);
    read_status(status);
    $display("NOTE second AXI reset %0d cycles into the update, update_busy %0d", cycle - update_cycle,
             (status & UPDATE_BUSY) != 0);
    check_register_file(0);
    wait_irq(1, 200000, done_cycle);
    check_status(CAPTURE_VALID | UPDATE_DONE);
    check_set(REG_SHADOW, solved, "SHADOW after the loaded update");
    shadow_model = solved;
    check_gram_image(0, 1);
    clear_status(UPDATE_DONE);
    check_irq(0);
    arm_and_swap(2);
    check_set(REG_ACTIVE, solved, "ACTIVE after the swap");
    clear_status(SWAPPED);

    // LOADING of 1.5 * 2^127, so that every reciprocal falls below the normal range and is flushed to zero
    write_register(REG_LOADING, 32'h7F40_0000);
    command(CTRL_UPDATE);
    wait_irq(1, 200000, done_cycle);
    check_status(CAPTURE_VALID | UPDATE_DONE);
    check_set(REG_SHADOW, '0, "SHADOW after an update with every reciprocal flushed");
    shadow_model = '0;
    for (int j = 0; j < k_count; j++) begin
      read_window(GRAM_PAGE, j * k_count - j * (j - 1) / 2, word);
      expect_equal(word, {32'h0, 32'h7F40_0000}, $sformatf("diagonal Gram word of row %0d, {r, D}", j));
    end
    clear_status(UPDATE_DONE);
    wait_cycles(200);
  endtask

  task automatic axi_reset_pulse(input int length);
    axi_drive_point();
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    wait_cycles(length);
    axi_drive_point();
    axi_rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // Saturation through extreme sets, each taking over at the start of a stream period
  task automatic run_saturation();
    longint first_sample;
    int delay;

    load_saturation();
    start_run();
    check_identity();
    obs_mode = OBS_NOISE;
    tx_stream_base = cycle + 40;
    tx_mode = TX_STREAM;
    wait_until(tx_stream_base + stream_length);
    for (int set = 1; set < python_sets; set++) begin
      write_shadow(saturation_set(set), set);
      delay = 3 * set;
      write_register(REG_SYNC_DELAY, delay);
      command(CTRL_ARM);
      first_sample = tx_stream_base + longint'(2 * set * stream_length);
      if (first_sample - delay - 1 <= cycle)
        fail("saturation schedule too tight");
      sync_pulse_at[first_sample - delay - 1] = 1;
      wait_until(first_sample + stream_length);
      check_set(REG_ACTIVE, saturation_set(set), "ACTIVE during the saturation pass");
    end
    if (python_checked < longint'((python_sets - 1) * (stream_length - 40)))
      fail($sformatf("only %0d samples compared with the model", python_checked));
  endtask

  // Sync-delayed swaps
  task automatic run_sync_swap();
    longint strobe;
    logic [31:0] status;
    int delays [4] = '{0, 1, 7, 255};
    int which;

    load_saturation();
    start_run();
    check_identity();
    obs_mode = OBS_NOISE;
    tx_stream_base = cycle + 20;
    tx_mode = TX_STREAM;
    wait_cycles(600);

    // strobe while not armed
    write_shadow(saturation_set(5), 5);
    sync_pulse_at[cycle + 4] = 1;
    wait_cycles(20);
    check_status(0);
    check_set(REG_ACTIVE, identity_set, "ACTIVE after a strobe without ARM");

    // delayed swaps
    for (int i = 0; i < 4; i++) begin
      which = (i % 2 == 0) ? 5 : 3;
      write_shadow(saturation_set(which), which);
      write_register(REG_SYNC_DELAY, delays[i]);
      command(CTRL_ARM);
      command(CTRL_ARM);
      check_status(ARMED);
      strobe = cycle + 5 + i;
      sync_pulse_at[strobe] = 1;
      wait_until(strobe + delays[i] + 40);
      check_status(SWAPPED);
      check_set(REG_ACTIVE, saturation_set(which), "ACTIVE after a delayed swap");
      clear_status(SWAPPED);
      check_status(0);
    end

    // strobes and SYNC_DELAY writes during a countdown
    write_shadow(saturation_set(1), 1);
    write_register(REG_SYNC_DELAY, 40);
    command(CTRL_ARM);
    strobe = cycle + 4;
    sync_pulse_at[strobe] = 1;
    sync_pulse_at[strobe + 5] = 1;
    sync_pulse_at[strobe + 39] = 1;
    sync_pulse_at[strobe + 40] = 1;
    wait_cycles(10);
    write_register(REG_SYNC_DELAY, 3);
    wait_until(strobe + 80);
    check_status(SWAPPED);
    clear_status(SWAPPED);

    // DISARM during a countdown
    write_shadow(saturation_set(4), 4);
    write_register(REG_SYNC_DELAY, 200);
    command(CTRL_ARM);
    sync_pulse_at[cycle + 4] = 1;
    wait_cycles(30);
    check_status(ARMED);
    command(CTRL_DISARM);
    wait_cycles(260);
    check_status(0);
    check_set(REG_ACTIVE, saturation_set(1), "ACTIVE after DISARM in a countdown");

    // ARM under a held strobe
    write_register(REG_SYNC_DELAY, 0);
    alternate_id = add_set(saturation_set(4), 4);
    sync_hold = 1;
    wait_cycles(4);
    write_register(REG_CTRL, CTRL_ARM);
    wait_cycles(12);
    check_status(SWAPPED);
    sync_hold = 0;
    active_id = alternate_id;
    alternate_id = -1;
    model_armed = 0;
    model_counting = 0;
    check_set(REG_ACTIVE, saturation_set(4), "ACTIVE after ARM under a held strobe");
    clear_status(SWAPPED);
    wait_cycles(600);
  endtask

  // Register map
  task automatic run_registers();
    logic [31:0] data;
    logic [63:0] word;
    logic [11:0] unmapped [12];
    logic [31:0] status;
    longint command_cycle;

    start_run();
    check_identity();
    tx_mode = TX_RANDOM;
    tx_random_gaps = 1;

    // reset values
    check_register_file();
    check_status(0);
    check_register(REG_ID, 32'h4D44_0129);

    // read-only and write-only registers
    write_register(REG_ID, 32'hFFFF_FFFF);
    check_identity();
    write_register(REG_ACTIVE + 12'(4), 32'h1234_5678);
    check_register(REG_ACTIVE + 12'(4), 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FE3F);
    check_status(0);
    write_register(REG_CTRL, 32'h0);
    check_register(REG_CTRL, 32'h0);

    // writable bits and byte lanes
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    write_register(REG_CHAIN, 32'hFFFF_FFFF);
    write_register(REG_OBS_DELAY, 32'hFFFF_FFFF);
    write_register(REG_SYNC_DELAY, 32'hFFFF_FFFF);
    write_register(REG_GAIN, 32'hFFFF_FFFF);
    write_register(REG_LOADING, 32'hFFFF_FFFF);
    write_register(REG_MEM_PAGE, 32'hFFFF_FFFF);
    check_register_file();
    check_irq(0);
    for (int lane = 0; lane < 4; lane++) begin
      write_register(REG_GAIN, 32'h1122_3344 << lane, OKAY, 4'(1 << lane));
      write_register(REG_LOADING, 32'h5566_7788 >> lane, OKAY, 4'(1 << lane));
      write_register(REG_SHADOW + 12'(4 * lane), 32'hA5C3_0F96 ^ lane, OKAY, 4'(1 << lane));
      write_register(REG_CHAIN, 32'h2, OKAY, 4'b1110);
      write_register(REG_SYNC_DELAY, 32'h0000_0077 << (8 * lane), OKAY, 4'(1 << lane));
      check_register_file();
    end
    write_register(REG_MEM_PAGE, 32'h5, OKAY, 4'b0001);
    write_register(REG_IRQ_ENABLE, 32'h0);
    check_register_file();

    // unmapped addresses
    unmapped = '{12'h028, 12'h02C, 12'h0FC, 12'h100 + 12'(4 * k_count), 12'h1FC,
                 12'h200 + 12'(4 * k_count), 12'h2FC, 12'h300, 12'h400, 12'h7FC, 12'h0A0, 12'h03C};
    foreach (unmapped[i]) begin
      read_register(unmapped[i], data, DECERR);
      write_register(unmapped[i], 32'hFFFF_FFFF, DECERR);
    end
    for (int page = 5; page < 8; page++) begin
      write_register(REG_MEM_PAGE, page);
      read_register(REG_MEM_LO, data, DECERR);
      read_register(REG_MEM_HI + 12'(8 * 255), data, DECERR);
      write_register(REG_MEM_LO + 12'(8 * 3), 32'h0, DECERR);
    end
    write_register(REG_MEM_PAGE, GRAM_PAGE);
    read_register(REG_MEM_LO + 12'(8 * 128), data, DECERR);
    read_register(REG_MEM_HI + 12'(8 * 255), data, DECERR);
    write_register(REG_MEM_HI + 12'(8 * 200), 32'h0, DECERR);
    check_register_file();
    check_status(0);

    // address bits [1:0] ignored
    check_register(REG_ID | 12'h3, {16'h4D44, 8'h01, 4'(taps), 4'(k_count)});
    write_register(REG_CHAIN | 12'h2, 32'h5);
    check_register(REG_CHAIN | 12'h1, 32'h5);

    // Gram window, MEM_LO held until MEM_HI
    write_window(GRAM_PAGE, 0, 64'hDEAD_BEEF_0123_4567);
    write_window(GRAM_PAGE, 127, 64'h8000_0001_7FFF_FFFE);
    write_window(GRAM_PAGE, 6, 64'h0F0F_0F0F_F0F0_F0F0);
    write_register(REG_MEM_LO + 12'(8 * 6), 32'h1357_9BDF);
    write_register(REG_MEM_LO + 12'(8 * 7), 32'h2468_ACE0);
    write_register(REG_MEM_HI + 12'(8 * 7), 32'hFEDC_BA98);
    read_window(GRAM_PAGE, 0, word);
    expect_equal(word, 64'hDEAD_BEEF_0123_4567, "Gram word 0");
    read_window(GRAM_PAGE, 127, word);
    expect_equal(word, 64'h8000_0001_7FFF_FFFE, "Gram word 127");
    read_window(GRAM_PAGE, 7, word);
    expect_equal(word, 64'hFEDC_BA98_2468_ACE0, "Gram word 7 from the last MEM_LO write");
    read_window(GRAM_PAGE, 6, word);
    expect_equal(word, 64'h0F0F_0F0F_F0F0_F0F0, "Gram word 6 after a MEM_LO write alone");
    write_window(0, 11, 64'h0000_0000_00FF_FFFF);
    read_window(0, 11, word);
    expect_equal(word, 64'h0000_0000_00FF_FFFF, "DAC SRAM 0 word 11");
    write_register(REG_MEM_HI + 12'(8 * 11), 32'h1, SLVERR, 4'b1110);
    read_window(0, 11, word);
    expect_equal(word, 64'h0000_0000_00FF_FFFF, "DAC SRAM 0 word 11 after a refused write");

    // commands, refusals, W1C
    check_status(REFUSED);
    clear_status(REFUSED);
    command(CTRL_UPDATE, SLVERR);
    check_status(REFUSED);
    write_register(REG_STATUS, 32'hFFFF_FFFF, OKAY, 4'b1110);
    check_status(REFUSED);
    clear_status(REFUSED);
    check_status(0);
    command(CTRL_ARM | CTRL_DISARM, SLVERR);
    command(CTRL_CAPTURE | CTRL_UPDATE, SLVERR);
    check_status(REFUSED);
    clear_status(REFUSED);
    write_register(REG_CTRL, CTRL_ARM, OKAY, 4'b1110);
    check_status(0);
    command(CTRL_ARM);
    check_status(ARMED);
    command(CTRL_DISARM);
    check_status(0);

    // swapped flag
    write_register(REG_SYNC_DELAY, 0);
    arm_and_swap(0);
    check_status(SWAPPED);
    write_register(REG_STATUS, SWAPPED, OKAY, 4'b1110);
    check_status(SWAPPED);
    clear_status(SWAPPED);
    check_register_file();

    // capture_error flag
    obs_mode = OBS_NOISE;
    obs_chain = 0;
    write_register(REG_CHAIN, 0);
    start_capture(command_cycle);
    check_status(CAPTURE_BUSY);
    wait_status(CAPTURE_BUSY, 0, 4000, status);
    expect_equal(status & STATUS_BITS, CAPTURE_ERROR, "STATUS after a capture without observation");
    write_register(REG_STATUS, 32'hFFFF_FFFF, OKAY, 4'b0001);
    check_status(CAPTURE_ERROR);
    write_register(REG_STATUS, 32'hFFFF_FFFF, OKAY, 4'b0010);
    check_status(0);
    write_register(REG_IRQ_ENABLE, 32'h3);
    check_irq(0);
    check_register_file();
  endtask

  // Core reset alone in mid-traffic
  // rst_n falls in the cycle the access is offered, so the transfer completes at the first axi_clk
  // edge at which the bridge sees the core reset, and the access is answered SLVERR.
  task automatic core_reset_case(input bit is_write, input int length, input bit odd_release);
    logic [1:0] response;
    logic [31:0] data;
    longint asserted;
    longint accepted;
    longint open_edge;

    fork
      if (is_write)
        axi_write(REG_SYNC_DELAY, 32'hC3, 4'hF, response);
      else
        axi_read(REG_CHAIN, data, response);
      begin
        axi_drive_point();
        rst_n = 1'b0;
        asserted = cycle;
        wait_cycles(length);
      end
    join

    // access pending through the reset
    fork
      write_register(REG_OBS_DELAY, 32'h5D);
      begin
        wait_cycles(4);
        if (odd_release != (cycle % 2 == 1))
          wait_cycles(1);
        rst_n = 1'b1;
      end
    join
    accepted = write_accept_cycle;
    open_edge = reopen_edge(asserted);
    if (accepted != open_edge + 2)
      fail($sformatf("access offered during the core reset accepted at edge %0d, expected %0d", accepted,
                     open_edge + 2));
    if (response !== SLVERR)
      fail($sformatf("access cut by the core reset answered %b, expected SLVERR", response));
    if (!is_write && data !== 32'h0)
      fail($sformatf("read cut by the core reset returned 0x%08h", data));
  endtask

  // One-cycle core reset under a pending access
  // rst_n is low at exactly one clk edge, the axi_clk edge that completes the transfer plus offset.
  // At an odd offset that edge falls between two axi_clk edges and the bridge never sees the reset,
  // so the core must answer the request it still holds with SLVERR rather than carry it out
  // afterwards. At an even offset it is an axi_clk edge, and the bridge sees the reset two edges
  // later while req is still up, before the core has acted (0) or together with its ack (2).
  task automatic short_reset_case(input bit is_write, input logic [11:0] address, input logic [31:0] value,
                                  input int offset);
    logic [1:0] response;
    logic [31:0] data;
    longint accepted;
    longint pulse;

    fork
      if (is_write)
        axi_write(address, value, 4'hF, response);
      else
        axi_read(address, data, response);
      begin
        do
          @(drive_tick);
        while ((is_write ? write_pending : read_pending) && !(is_write ? s_axi_awready : s_axi_arready));
        repeat (offset + 1)
          @(drive_tick);
        rst_n = 1'b0;
        pulse = cycle;
        @(drive_tick);
        rst_n = 1'b1;
      end
    join

    accepted = is_write ? write_accept_cycle : read_accept_cycle;
    if (pulse != accepted + offset)
      fail($sformatf("bench placed the reset pulse at edge %0d for a transfer at edge %0d", pulse, accepted));
    if (response !== SLVERR)
      fail($sformatf("access to 0x%03h held across a one-cycle core reset %0s answered %b, expected SLVERR",
                     address, (offset % 2 == 0) ? "on an axi_clk edge" : "between axi_clk edges", response));
    if (!is_write && data !== 32'h0)
      fail($sformatf("read held across a one-cycle core reset returned 0x%08h", data));

    if (errors > 0)
      finish_run();

    // nothing replayed
    wait_cycles(64);
    check_status(0);
    check_register_file();
  endtask

  task automatic run_core_reset();
    logic [31:0] status;
    longint command_cycle;
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;
    longint open_edge;
    longint asserted;

    load_saturation();
    start_run();
    check_identity();
    tx_stream_base = cycle + 4;
    tx_mode = TX_STREAM;
    obs_mode = OBS_PATTERN;
    obs_chain = 6;
    write_register(REG_CHAIN, 6);
    write_register(REG_OBS_DELAY, 77);
    write_register(REG_GAIN, 32'h1234_5678);
    write_register(REG_LOADING, 32'h3F80_0000);
    write_register(REG_IRQ_ENABLE, 32'h2);
    write_register(REG_MEM_PAGE, 32'h4);
    write_shadow(saturation_set(5), 5);
    arm_and_swap(3);
    write_shadow(saturation_set(3), 3);
    check_register_file();

    // during a capture and a write
    start_capture(command_cycle);
    wait_cycles(100);
    core_reset_case(1, 24, 1);
    reset_register_model();
    model_obs_delay = 32'h5D;
    check_register_file();
    check_status(0);

    // during a countdown and a read
    write_shadow(saturation_set(2), 2);
    write_register(REG_SYNC_DELAY, 250);
    command(CTRL_ARM);
    sync_pulse_at[cycle + 4] = 1;
    wait_cycles(40);
    core_reset_case(0, 30, 0);
    reset_register_model();
    model_obs_delay = 32'h5D;
    wait_cycles(300);
    check_register_file();
    check_status(0);

    // idle bus, read right after release
    wait_cycles(7);
    asserted = cycle;
    rst_n = 1'b0;
    wait_cycles(20);
    rst_n = 1'b1;
    axi_read(REG_OBS_DELAY, data, response);
    accepted = read_accept_cycle;
    open_edge = reopen_edge(asserted);
    if (accepted != open_edge + 2)
      fail($sformatf("read after the core reset accepted at edge %0d, expected %0d", accepted, open_edge + 2));
    expect_equal(response, OKAY, "read right after the core reset");
    expect_equal(data, 32'h0, "OBS_DELAY after the core reset");
    reset_register_model();
    check_register_file();

    // one-cycle resets under a pending access
    // After a failure every access below may wait out its timeout, so the run stops first.
    if (errors > 0)
      finish_run();
    write_register(REG_GAIN, 32'h1234_5678);
    write_register(REG_OBS_DELAY, 32'h21);
    write_shadow(saturation_set(4), 4);
    check_register_file();
    short_reset_case(1, REG_GAIN, 32'h0BAD_F00D, -1);
    write_register(REG_CHAIN, 5);
    write_register(REG_LOADING, 32'h4000_0000);
    short_reset_case(0, REG_CHAIN, 32'h0, 1);
    write_register(REG_MEM_PAGE, 2);
    short_reset_case(1, REG_CTRL, CTRL_CAPTURE, 1);
    write_register(REG_SYNC_DELAY, 9);
    short_reset_case(1, REG_SYNC_DELAY, 32'h77, 1);
    write_register(REG_IRQ_ENABLE, 32'h3);
    short_reset_case(1, REG_CTRL, CTRL_CAPTURE, -1);

    // the same on an axi_clk edge
    write_register(REG_GAIN, 32'h1234_5678);
    short_reset_case(1, REG_GAIN, 32'h0BAD_F00D, 0);
    write_register(REG_OBS_DELAY, 32'h21);
    short_reset_case(1, REG_CTRL, CTRL_CAPTURE, 0);
    write_register(REG_MEM_PAGE, 3);
    short_reset_case(1, REG_CTRL, CTRL_CAPTURE, 2);
    write_register(REG_CHAIN, 4);
    short_reset_case(1, REG_SYNC_DELAY, 32'h66, 2);
    write_shadow(saturation_set(2), 2);
    short_reset_case(1, REG_CTRL, CTRL_ARM, 2);
    write_register(REG_LOADING, 32'h4000_0000);
    short_reset_case(0, REG_LOADING, 32'h0, 0);
    write_register(REG_SYNC_DELAY, 3);
    short_reset_case(0, REG_SYNC_DELAY, 32'h0, 2);
    wait_cycles(100);
  endtask

  // AXI reset alone in mid-traffic
  task automatic axi_reset_case(input int kind, output longint reset_cycle);
    logic [1:0] response;
    logic [31:0] data;
    longint accepted;
    longint open_edge;
    longint asserted;

    // access in flight
    bready_delay = (kind == 1) ? 1000 : 0;
    rready_delay = (kind == 2) ? 1000 : 0;
    accepted = write_accept_cycle;
    fork
      case (kind)
        0: ;
        1: axi_write(REG_GAIN, 32'h7777_0001, 4'hF, response);
        2: axi_read(REG_GAIN, data, response);
        3: axi_write(REG_CTRL, CTRL_CAPTURE, 4'hF, response);
        default: axi_write(REG_GAIN, 32'h7777_0004, 4'hF, response);
      endcase
      begin
        if (kind == 3) begin
          wait (write_accept_cycle != accepted);
          @(drive_tick);
        end else if (kind == 4) begin
          wait (s_axi_awvalid);
          wait_cycles(1);
          axi_drive_point();
        end else begin
          wait_cycles(12);
          axi_drive_point();
        end
        asserted = cycle;
        axi_rst_n = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
      end
    join
    bready_delay = 0;
    rready_delay = 0;
    reset_cycle = asserted;
    wait_cycles(31);
    axi_rst_n = 1'b1;

    // access right after release
    axi_write(REG_SYNC_DELAY, 32'h40 + kind, 4'hF, response);
    accepted = write_accept_cycle;
    open_edge = reopen_edge(asserted);
    if (accepted != open_edge + 2)
      fail($sformatf("first access after the AXI reset accepted at edge %0d, expected %0d", accepted,
                     open_edge + 2));
    expect_equal(response, OKAY, "first write after the AXI reset");
    model_sync_delay = 32'h40 + kind;
  endtask

  task automatic run_axi_reset();
    longint command_cycle;
    longint start;
    longint reset_cycle;
    logic [31:0] status;
    logic [31:0] gain;

    start_run();
    check_identity();
    tx_mode = TX_RANDOM;
    tx_random_gaps = 0;
    obs_mode = OBS_PATTERN;
    obs_chain = 2;
    write_register(REG_CHAIN, 2);
    write_register(REG_OBS_DELAY, 11);
    write_register(REG_GAIN, 32'h0123_4567);
    write_register(REG_LOADING, 32'h4080_0000);
    write_register(REG_IRQ_ENABLE, 32'h1);
    write_register(REG_MEM_PAGE, 32'h3);
    write_register(REG_SHADOW + 12'(4 * 3), 32'h0CC0_F00F);
    check_register_file();

    // idle
    axi_reset_case(0, reset_cycle);
    check_register_file();

    // write in flight
    axi_reset_case(1, reset_cycle);
    read_register(REG_GAIN, gain);
    if (gain !== model_gain && gain !== 32'h7777_0001)
      fail($sformatf("GAIN 0x%08h after a write cut by the AXI reset", gain));
    model_gain = gain;
    write_register(REG_GAIN, 32'h0BAD_CAFE);
    check_register_file();

    // read in flight
    axi_reset_case(2, reset_cycle);
    check_register_file();

    // CAPTURE in flight, run at most once
    axi_reset_case(3, reset_cycle);
    wait_status(CAPTURE_BUSY, 0, 4000, status);
    if (status & REFUSED)
      fail("a command was replayed after the AXI reset");
    if (status & CAPTURE_VALID) begin
      find_window_start(reset_cycle - 1, start);
      if (start > reset_cycle + 16)
        fail($sformatf("capture started at %0d, after the AXI reset at %0d", start, reset_cycle));
    end
    wait_cycles(1500);
    read_status(status);
    if (status & (CAPTURE_BUSY | REFUSED))
      fail($sformatf("STATUS 0x%03h: a capture or refusal appeared after the AXI reset", status));
    check_register_file();

    // write offered, not yet accepted
    axi_reset_case(4, reset_cycle);
    check_register_file();

    // capture through an AXI reset
    start_capture(command_cycle);
    wait_cycles(200);
    axi_reset_pulse(60);
    finish_capture(1);
    find_window_start(command_cycle, start);
    check_capture_memory(start, 11, 17);

    // armed bank through an AXI reset
    write_shadow(identity_set, 0);
    write_register(REG_SYNC_DELAY, 5);
    command(CTRL_ARM);
    axi_reset_pulse(30);
    check_status(CAPTURE_VALID | ARMED);
    swap_at(cycle + 4);
    check_status(CAPTURE_VALID | SWAPPED);
    check_register_file();
  endtask

  // Run selection
  // Each run has its own process, which keeps the generated code of any one process small.
  initial begin
    wait (cycle > 0);
    @(drive_tick);
    case (test_name)
      "workload": ;
      "contention": ;
      "refusals": ;
      "capture": ;
      "singular": ;
      "saturation": ;
      "sync_swap": ;
      "registers": ;
      "core_reset": ;
      "axi_reset": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    wait (cycle > 0);
    @(drive_tick);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (cycle > 0);
    @(drive_tick);
    if (test_name == "contention") begin
      run_contention();
      finish_run();
    end
  end

  initial begin
    wait (cycle > 0);
    @(drive_tick);
    if (test_name == "refusals") begin
      run_refusals();
      finish_run();
    end
  end

  initial begin
    wait (cycle > 0);
    @(drive_tick);
    if (test_name == "capture") begin
      run_capture();
      finish_run();
    end
  end

  initial begin
    wait (cycle > 0);
    @(drive_tick);
    if (test_name == "singular") begin
      run_singular();
      finish_run();
    end
  end

  initial begin
    wait (cycle > 0);
    @(drive_tick);
    if (test_name == "saturation") begin
      run_saturation();
      finish_run();
    end
  end

  initial begin
    wait (cycle > 0);
    @(drive_tick);
    if (test_name == "sync_swap") begin
      run_sync_swap();
      finish_run();
    end
  end

  initial begin
    wait (cycle > 0);
    @(drive_tick);
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin
    wait (cycle > 0);
    @(drive_tick);
    if (test_name == "core_reset") begin
      run_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (cycle > 0);
    @(drive_tick);
    if (test_name == "axi_reset") begin
      run_axi_reset();
      finish_run();
    end
  end

endmodule
