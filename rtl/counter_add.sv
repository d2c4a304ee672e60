// ----------------------------------------------------------------------------
// counter_add.sv : counter plus a small count
// ----------------------------------------------------------------------------

module counter_add
  import ite_pkg::*;
(
  input  logic [COUNTER_BITS-1:0]    value,
  input  logic [LOCK_COUNT_BITS-1:0] addend,
  output logic [COUNTER_BITS-1:0]    sum
);

  localparam int UPPER_BITS = COUNTER_BITS - LOCK_COUNT_BITS;
  localparam int LEVELS     = $clog2(UPPER_BITS);

  // ==========================================================================
  // Low bits
  // ==========================================================================
  logic [LOCK_COUNT_BITS:0] low_sum;
  logic                     carry;

  assign low_sum = {1'b0, value[LOCK_COUNT_BITS-1:0]} + {1'b0, addend};
  assign carry   = low_sum[LOCK_COUNT_BITS];

  // ==========================================================================
  // Upper bits
  // ==========================================================================
  // The carry into upper bit i is the low carry and every upper bit below i.
  // The AND of the bits below is a prefix tree of LEVELS levels, written out
  // so that synthesis does not build it as a chain.
  logic [LEVELS:0][UPPER_BITS-1:0] prefix;
  logic [UPPER_BITS-1:0]           upper;
  logic [UPPER_BITS-1:0]           upper_carry;

  assign upper = value[COUNTER_BITS-1:LOCK_COUNT_BITS];

  assign prefix[0] = upper;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < UPPER_BITS; bit_index++) begin : g_bit
      if (((bit_index >> level) & 1) == 1) begin : g_join
        assign prefix[level+1][bit_index] = prefix[level][bit_index]
                                          & prefix[level][((bit_index >> level) << level) - 1];
      end
      else begin : g_pass
        assign prefix[level+1][bit_index] = prefix[level][bit_index];
      end
    end
  end

  assign upper_carry = {{(UPPER_BITS-1){carry}} & prefix[LEVELS][UPPER_BITS-2:0], carry};

  assign sum = {upper ^ upper_carry, low_sum[LOCK_COUNT_BITS-1:0]};

endmodule
