// ----------------------------------------------------------------------------
// gf_multiply.sv : GF(2^64) digit multiply and accumulate
// ----------------------------------------------------------------------------

// The reduction mod P is folded into the multiplicand side (Mastrovito
// form), so each product bit is one balanced XOR tree over the digit's
// partial products. The matrix entries are XORs of at most six multiplicand
// bits and run beside the multiplier's own path.

module gf_multiply #(
  parameter int DIGIT = 64
) (
  input  logic [DIGIT-1:0] multiplier,
  input  logic [63:0]      multiplicand,
  input  logic [63:0]      partial,
  output logic [63:0]      product
);

  import ite_pkg::MAC_POLY_LOW;

  // ==========================================================================
  // Constant tables
  // ==========================================================================

  typedef logic [127:0][63:0] power_table_t;

  // x^n mod P for n = 0 to 127
  function automatic power_table_t x_power_table();
    power_table_t table_value;
    logic [63:0]  value;
    value = 64'd1;
    for (int n = 0; n < 128; n++) begin
      table_value[n] = value;
      value = {value[62:0], 1'b0} ^ (value[63] ? MAC_POLY_LOW : 64'd0);
    end
    return table_value;
  endfunction

  localparam power_table_t X_POWER = x_power_table();

  // Multiplicand bits that form bit k of (x^shift * multiplicand) mod P
  function automatic logic [63:0] term_mask(int shift, logic [5:0] k);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++) begin
      mask[i] = X_POWER[i + shift][k];
    end
    return mask;
  endfunction

  // ==========================================================================
  // Product bits
  // ==========================================================================

  for (genvar k = 0; k < 64; k++) begin : g_bit

    logic [DIGIT-1:0] matrix_row;

    // Row k of the reduced multiplicand matrix
    for (genvar j = 0; j < DIGIT; j++) begin : g_entry
      localparam logic [63:0] ENTRY_MASK = term_mask(j, k);
      assign matrix_row[j] = ^(multiplicand & ENTRY_MASK);
    end

    localparam logic [63:0] PARTIAL_MASK = term_mask(DIGIT, k);

    assign product[k] = ^{multiplier & matrix_row, partial & PARTIAL_MASK};

  end

endmodule
