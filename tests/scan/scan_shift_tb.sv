// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift-mode flush of every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  WIDTH      = `SCAN_WIDTH;
  localparam int  MAX_CHAINS = 32;
  localparam int  MAX_BITS   = 16384;
  localparam real PERIOD     = 10.0;

  // Bits compared at scan_out once a chain is full
  localparam int  PATTERN    = 256;

  logic             clk = 1'b0;
  logic             scan_en = 1'b1;
  logic             scan_mode = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  always #(PERIOD / 2) clk = !clk;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================
  // Resets stay released, and every other input is left open: in shift mode
  // each scan flop takes SI, whatever its D holds.
  `DUT dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
`ifdef CLOCK_REG
    .clk_reg    (clk),
    .rst_reg_n  (1'b1),
`endif
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Chains
  // ==========================================================================
  int chain_count;
  int chain_index     [MAX_CHAINS];
  int chain_length    [MAX_CHAINS];
  int chain_inversion [MAX_CHAINS];
  bit sent            [MAX_CHAINS][MAX_BITS];
  int errors          [MAX_CHAINS];
  int unknown         [MAX_CHAINS];
  int first_error     [MAX_CHAINS];

  string chain_list;
  int    handle;
  int    longest;
  int    failed;
  int    expected;
  int    lfsr;

  initial begin
    if (!$value$plusargs("chains=%s", chain_list)) begin
      $display("SCAN FAIL: no +chains= file");
      $finish;
    end
    handle = $fopen(chain_list, "r");
    if (handle == 0) begin
      $display("SCAN FAIL: cannot open %s", chain_list);
      $finish;
    end
    chain_count = 0;
    longest = 0;
    while ($fscanf(handle, "%d %d %d\n", chain_index[chain_count], chain_length[chain_count],
                   chain_inversion[chain_count]) == 3) begin
      if (chain_index[chain_count] >= WIDTH || chain_length[chain_count] + PATTERN > MAX_BITS) begin
        $display("SCAN FAIL: chain %0d of length %0d does not fit the bench",
                 chain_index[chain_count], chain_length[chain_count]);
        $finish;
      end
      longest = chain_length[chain_count] > longest ? chain_length[chain_count] : longest;
      chain_count++;
    end
    $fclose(handle);
    if (chain_count == 0) begin
      $display("SCAN FAIL: no chains in %s", chain_list);
      $finish;
    end

    // ========================================================================
    // Shift
    // ========================================================================
    // Bit t enters before rising edge t and leaves at scan_out after edge
    // t + length - 1, inverted once for each stage. The first byte of every
    // pattern is 00110011, and a 31-bit LFSR fills the rest.
    lfsr = 32'h1234_5678;
    for (int c = 0; c < chain_count; c++) begin
      errors[c] = 0;
      unknown[c] = 0;
      first_error[c] = -1;
    end

    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < chain_count; c++) begin
        if (cycle < 8) begin
          sent[c][cycle] = cycle[1];
        end
        else begin
          lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
          sent[c][cycle] = lfsr[0];
        end
        scan_in[chain_index[c]] = sent[c][cycle];
      end

      #(PERIOD / 2 - 1.0);
      for (int c = 0; c < chain_count; c++) begin
        if (cycle >= chain_length[c] && cycle < chain_length[c] + PATTERN) begin
          expected = sent[c][cycle - chain_length[c]] ^ chain_inversion[c];
          if ($isunknown(scan_out[chain_index[c]])) begin
            unknown[c]++;
          end
          else if (scan_out[chain_index[c]] !== expected[0]) begin
            errors[c]++;
          end
          if (first_error[c] < 0 && scan_out[chain_index[c]] !== expected[0]) begin
            first_error[c] = cycle - chain_length[c];
          end
        end
      end
    end

    // ========================================================================
    // Results
    // ========================================================================
    failed = 0;
    for (int c = 0; c < chain_count; c++) begin
      if (errors[c] == 0 && unknown[c] == 0) begin
        $display("chain %2d  length %5d  PASS", chain_index[c], chain_length[c]);
      end
      else begin
        failed++;
        $display("chain %2d  length %5d  FAIL  %0d wrong, %0d unknown of %0d bits, first at bit %0d",
                 chain_index[c], chain_length[c], errors[c], unknown[c], PATTERN, first_error[c]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains", chain_count);
    end
    else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, chain_count);
    end
    $finish;
  end

endmodule
