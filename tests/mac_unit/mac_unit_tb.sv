// ----------------------------------------------------------------------------
// mac_unit_tb.sv : mac_unit against a bit-serial reference
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mac_unit_tb;

  parameter int MAC_DIGIT = 64;

  localparam int STEPS   = 64 / MAC_DIGIT;
  localparam int LATENCY = STEPS + 2;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  function automatic logic [63:0] gf_multiply_reference(logic [63:0] a, logic [63:0] b);
    logic [63:0] result;
    result = 64'd0;
    for (int i = 63; i >= 0; i--) begin
      result = {result[62:0], 1'b0} ^ (result[63] ? 64'h1B : 64'd0);
      if (a[i]) begin
        result = result ^ b;
      end
    end
    return result;
  endfunction

  function automatic logic [63:0] mac_reference(logic [7:0][63:0] words, logic [63:0] hash_key);
    logic [63:0] acc;
    acc = 64'd0;
    for (int i = 0; i < 8; i++) begin
      acc = gf_multiply_reference(acc ^ words[i], hash_key);
    end
    return acc;
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        reset_n;
  logic [63:0] key;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_word;
  logic        in_first;
  logic        in_last;
  logic        out_valid;
  logic [63:0] out_hash;

  always #5 clk = ~clk;

  mac_unit #(
    .MAC_DIGIT (MAC_DIGIT)
  ) dut (
    .clk       (clk),
    .reset_n   (reset_n),
    .key       (key),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_word   (in_word),
    .in_first  (in_first),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_hash  (out_hash)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int          passed = 0;
  int          failed = 0;
  longint      cycle  = 0;
  logic [63:0] expected_hash[$];
  longint      last_accept_cycle[$];
  longint      lines_sent = 0;
  longint      lines_seen = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Output checks
  always @(posedge clk) begin
    if (reset_n && out_valid) begin
      lines_seen++;
      if (expected_hash.size() == 0) begin
        check(1'b0, "out_valid without a line");
      end
      else begin
        logic [63:0] expected;
        longint      accepted;
        expected = expected_hash.pop_front();
        accepted = last_accept_cycle.pop_front();
        check(out_hash === expected,
              $sformatf("line %0d hash %h, expected %h", lines_seen - 1, out_hash, expected));
        check(cycle - accepted == LATENCY,
              $sformatf("line %0d latency %0d, expected %0d", lines_seen - 1, cycle - accepted, LATENCY));
      end
    end
  end

  // Accepted last words
  always @(posedge clk) begin
    if (reset_n && in_valid && in_ready && in_last) begin
      last_accept_cycle.push_back(cycle);
    end
  end

  // ==========================================================================
  // Driver
  // ==========================================================================

  int stall_cycles = 0;

  // Sends one line. With gaps, in_valid drops for up to max_gap cycles before
  // each word. With key_noise, the key input changes every cycle after word 0
  // is taken, which must not reach the line's hash.
  task automatic send_line(input logic [7:0][63:0] words, input logic [63:0] hash_key,
                           input int max_gap, input bit key_noise);
    expected_hash.push_back(mac_reference(words, hash_key));
    lines_sent++;
    for (int i = 0; i < 8; i++) begin
      int gap;
      gap = (max_gap > 0) ? $urandom_range(max_gap, 0) : 0;
      repeat (gap) begin
        in_valid <= 1'b0;
        in_word  <= {$urandom, $urandom};
        in_first <= 1'($urandom);
        in_last  <= 1'($urandom);
        if (key_noise) begin
          key <= {$urandom, $urandom};
        end
        @(posedge clk);
      end
      in_valid <= 1'b1;
      in_word  <= words[i];
      in_first <= (i == 0);
      in_last  <= (i == 7);
      if (i == 0) begin
        key <= hash_key;
      end
      else if (key_noise) begin
        key <= {$urandom, $urandom};
      end
      @(posedge clk);
      while (!in_ready) begin
        stall_cycles++;
        if (key_noise && i != 0) begin
          key <= {$urandom, $urandom};
        end
        @(posedge clk);
      end
    end
    in_valid <= 1'b0;
  endtask

  function automatic logic [7:0][63:0] random_words();
    logic [7:0][63:0] words;
    for (int i = 0; i < 8; i++) begin
      words[i] = {$urandom, $urandom};
    end
    return words;
  endfunction

  // Back-to-back lines. Between lines the driver starts the next line at once,
  // so word 0 with its new key meets word 7 of the previous line.
  task automatic send_lines_back_to_back(input int count, input bit key_noise);
    logic [7:0][63:0] words;
    logic [63:0]      hash_key;
    longint           start;
    int               stalls_before;
    start = cycle;
    stalls_before = stall_cycles;
    for (int n = 0; n < count; n++) begin
      words = random_words();
      hash_key = {$urandom, $urandom};
      expected_hash.push_back(mac_reference(words, hash_key));
      lines_sent++;
      for (int i = 0; i < 8; i++) begin
        in_valid <= 1'b1;
        in_word  <= words[i];
        in_first <= (i == 0);
        in_last  <= (i == 7);
        if (i == 0) begin
          key <= hash_key;
        end
        else if (key_noise) begin
          key <= {$urandom, $urandom};
        end
        @(posedge clk);
        while (!in_ready) begin
          stall_cycles++;
          @(posedge clk);
        end
      end
    end
    in_valid <= 1'b0;
    check(cycle - start == count * 8 * STEPS,
          $sformatf("%0d back-to-back lines took %0d cycles, expected %0d", count, cycle - start,
                    count * 8 * STEPS));
  endtask

  task automatic drain();
    repeat (LATENCY + 4) @(posedge clk);
    check(expected_hash.size() == 0, $sformatf("%0d lines without out_valid", expected_hash.size()));
    check(lines_seen == lines_sent, $sformatf("%0d out_valid pulses for %0d lines", lines_seen, lines_sent));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    logic [7:0][63:0] words;
    logic [63:0]      hash_key;

    fork
      begin
        repeat (200000) @(posedge clk);
        $display("FAIL: watchdog expired");
        failed++;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    join_none

    reset_n  = 1'b0;
    key      = '0;
    in_valid = 1'b0;
    in_word  = '0;
    in_first = 1'b0;
    in_last  = 1'b0;

    // Reference self-checks
    check(gf_multiply_reference(64'd2, 64'h8000_0000_0000_0000) == 64'h1B, "reference x * x^63");
    check(gf_multiply_reference(64'd1, 64'h0123_4567_89AB_CDEF) == 64'h0123_4567_89AB_CDEF, "reference identity");
    for (int n = 0; n < 20; n++) begin
      logic [63:0] a;
      logic [63:0] b;
      logic [63:0] c;
      a = {$urandom, $urandom};
      b = {$urandom, $urandom};
      c = {$urandom, $urandom};
      check(gf_multiply_reference(a, b) == gf_multiply_reference(b, a), "reference commutes");
      check(gf_multiply_reference(a, b ^ c) == (gf_multiply_reference(a, b) ^ gf_multiply_reference(a, c)),
            "reference distributes");
    end

    // Reset
    in_valid = 1'b1;
    in_first = 1'b1;
    repeat (4) @(posedge clk);
    check(!in_ready && !out_valid, "in_ready or out_valid high in reset");
    reset_n  <= 1'b1;
    in_valid <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    check(in_ready && !out_valid, "idle state after reset");

    // Fixed cases: key 1 gives the XOR of the words, key 0 gives zero
    words = random_words();
    send_line(words, 64'd1, 0, 1'b0);
    send_line(words, 64'd0, 0, 1'b0);
    send_line('0, {$urandom, $urandom}, 0, 1'b0);
    send_line({8{64'hFFFF_FFFF_FFFF_FFFF}}, 64'hFFFF_FFFF_FFFF_FFFF, 0, 1'b0);
    for (int i = 0; i < 64; i++) begin
      words = '0;
      words[7] = 64'd1 << i;
      send_line(words, 64'd1 << (63 - i), 1, 1'b0);
    end
    drain();

    // Random lines with stalls between words and key noise after word 0
    for (int n = 0; n < 200; n++) begin
      send_line(random_words(), {$urandom, $urandom}, 3, 1'b1);
    end
    drain();

    // Back to back, with and without key noise
    send_lines_back_to_back(40, 1'b0);
    drain();
    send_lines_back_to_back(40, 1'b1);
    drain();

    // Mixed: random idle cycles between lines only
    for (int n = 0; n < 100; n++) begin
      repeat ($urandom_range(2, 0)) @(posedge clk);
      send_line(random_words(), {$urandom, $urandom}, 0, 1'b1);
    end
    drain();

    // The hash stays until the next line
    hash_key = {$urandom, $urandom};
    words = random_words();
    send_line(words, hash_key, 0, 1'b0);
    drain();
    repeat (5) @(posedge clk);
    check(out_hash === mac_reference(words, hash_key) && !out_valid, "hash not held after out_valid");

    // A 64-bit digit never drops in_ready
    if (STEPS == 1) begin
      check(stall_cycles == 0, $sformatf("in_ready low for %0d cycles", stall_cycles));
    end
    else begin
      check(stall_cycles > 0, "in_ready never low at a serial digit");
    end

    $display("MAC_DIGIT %0d: %0d lines", MAC_DIGIT, lines_seen);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
