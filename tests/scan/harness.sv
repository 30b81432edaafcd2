// Shift-mode harness for the scan flush check
module scan_harness;

  logic       clk = 1'b0;
  logic       axi_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  logic [7:0] pattern [65536];
  int         cycles;
  string      stimulus_file;
  string      response_file;
  int         response;

  // Functional inputs are left open, since every flop takes SI while scan_en is high.
  moresca_dpd dut (
    .clk      (clk),
    .axi_clk  (axi_clk),
    .rst_n    (1'b1),
    .axi_rst_n(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clocks at 100 MHz, in phase
  always #5 begin
    clk = ~clk;
    axi_clk = ~axi_clk;
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +stimulus=FILE +response=FILE +cycles=N");
    end
    $readmemh(stimulus_file, pattern, 0, cycles - 1);
    response = $fopen(response_file, "w");

    // Sample before driving, half a period away from the shift edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fwrite(response, "%02x\n", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(response);
    $finish;
  end

endmodule
