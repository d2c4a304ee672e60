// ----------------------------------------------------------------------------
// mac_unit.sv : Horner MAC over GF(2^64)
// ----------------------------------------------------------------------------

module mac_unit #(
  parameter int MAC_DIGIT = 64
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [63:0] key,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_word,
  input  logic        in_first,
  input  logic        in_last,
  output logic        out_valid,
  output logic [63:0] out_hash
);

  // A digit of 32 to 64 bits that divides 64 is either 32 or 64
  localparam int STEPS = 64 / MAC_DIGIT;

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic        accept;
  logic        word_full;
  logic        word_first;
  logic        word_last;
  logic [63:0] word;
  logic [63:0] line_key;
  logic        step_last;
  logic        consume;

  assign accept  = in_valid && in_ready;
  assign consume = word_full && step_last;

  always_ff @(posedge clk) begin
    if (accept) begin
      word       <= in_word;
      word_first <= in_first;
      word_last  <= in_last;
    end
    if (accept && in_first) begin
      line_key <= key;
    end
  end

  // ==========================================================================
  // Digit select and step control
  // ==========================================================================

  logic [63:0]          accumulator;
  logic [63:0]          operand;
  logic [MAC_DIGIT-1:0] digit;
  logic [63:0]          partial;
  logic [63:0]          product;
  logic                 step_last_next;

  // Horner input, with the accumulator taken as zero on a line's first word
  assign operand = (word_first ? 64'd0 : accumulator) ^ word;

  if (STEPS == 1) begin : g_full_digit

    assign digit          = operand;
    assign partial        = 64'd0;
    assign step_last      = 1'b1;
    assign step_last_next = 1'b1;

  end
  else begin : g_serial_digit

    logic                 step;
    logic [MAC_DIGIT-1:0] low_digit;

    // A new word always starts at step 0, because the word register is only
    // loaded while the previous word is in its last step.
    assign step_last      = step;
    assign step_last_next = word_full && !step;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        step <= 1'b0;
      end
      else begin
        step <= step_last_next;
      end
    end

    // Low digit of the operand for step 1. The register loads every cycle
    // because only the value taken at step 0 is ever used.
    always_ff @(posedge clk) begin
      low_digit <= operand[MAC_DIGIT-1:0];
    end

    assign digit   = step ? low_digit : operand[63:MAC_DIGIT];
    assign partial = step ? accumulator : 64'd0;

  end

  // Word register state, with in_ready registered
  logic word_full_next;

  assign word_full_next = accept || (word_full && !consume);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_full <= 1'b0;
      in_ready  <= 1'b0;
    end
    else begin
      word_full <= word_full_next;
      in_ready  <= !word_full_next || step_last_next;
    end
  end

  // ==========================================================================
  // Multiply step
  // ==========================================================================

  gf_multiply #(
    .DIGIT (MAC_DIGIT)
  ) u_multiply (
    .multiplier   (digit),
    .multiplicand (line_key),
    .partial      (partial),
    .product      (product)
  );

  always_ff @(posedge clk) begin
    if (word_full) begin
      accumulator <= product;
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // out_valid follows the cycle that accepts in_last by STEPS + 2 cycles
  logic line_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_done <= 1'b0;
      out_valid <= 1'b0;
    end
    else begin
      line_done <= consume && word_last;
      out_valid <= line_done;
    end
  end

  always_ff @(posedge clk) begin
    if (line_done) begin
      out_hash <= accumulator;
    end
  end

endmodule
