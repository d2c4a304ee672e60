// ----------------------------------------------------------------------------
// top_test_pkg.sv : shared state of the top-level unit testbench
// ----------------------------------------------------------------------------

package top_test_pkg;

  // ==========================================================================
  // Results
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endfunction

  // ==========================================================================
  // Models shared by the slice stand-ins and the bench
  // ==========================================================================
  function automatic logic [63:0] pad_of(input logic [55:0] counter, input logic [31:0] address);
    logic [63:0] value;
    value = {counter[31:0], address} ^ {8'h5A, counter};
    value = value ^ (value >> 29);
    value = value * 64'h9E37_79B9_7F4A_7C15;
    value = value ^ (value >> 31);
    return value;
  endfunction

  function automatic logic [511:0] initial_line(input logic [31:0] address);
    logic [511:0] line;
    for (int word = 0; word < 8; word++) begin
      line[64*word+:64] = pad_of(56'(word + 1), address);
    end
    return line;
  endfunction

  function automatic logic [63:0] gf_multiply(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] product;
    logic [63:0] shifted;
    product = '0;
    shifted = a;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (b[bit_index]) begin
        product ^= shifted;
      end
      shifted = shifted[63] ? ((shifted << 1) ^ 64'h1B) : (shifted << 1);
    end
    return product;
  endfunction

  function automatic logic [63:0] node_hash(input logic [511:0] line, input logic [63:0] key);
    logic [63:0] accumulator;
    accumulator = '0;
    for (int word = 0; word < 8; word++) begin
      accumulator = gf_multiply(accumulator ^ {8'd0, line[56*word+:56]}, key);
    end
    return accumulator;
  endfunction

  // ==========================================================================
  // Slice stand-in controls
  // ==========================================================================
  bit        mem_traffic    [4];
  int        mem_write_pct  [4];
  int        mem_issued     [4];
  int        mem_completed  [4];
  bit        crypto_traffic [4];
  int        crypto_issued  [4];
  int        crypto_checked [4];

  // lock requests: {increment, node, child}
  typedef struct packed {
    logic       increment;
    logic [8:0] node;
    logic [2:0] child;
  } lock_request_t;

  lock_request_t lock_queue [4][$];

  // completions as seen by the slices: {node, child, counter, count}
  typedef struct packed {
    logic [8:0]  node;
    logic [2:0]  child;
    logic [55:0] counter;
    logic [3:0]  count;
  } completion_t;

  completion_t completions [4][$];
  int          granted     [4];
  int          lock_pending[4];

  // counters of each child as the slices know them
  int          granted_increments [512][8];
  int          completed_sum      [512][8];
  int          read_expected      [4][$];

  // completions that report a failed check
  bit          expect_faults = 0;
  int          faults_seen [4];

  // nodes below a tampered shared node, whose counters are not checked
  bit          node_unchecked [512];

  // configuration seen at the slice pins
  logic [63:0] slice_key     [4];
  logic        slice_enable  [4];
  int          key_changes   [4];

endpackage
