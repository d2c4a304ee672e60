// ----------------------------------------------------------------------------
// reset_sync.sv : reset with asynchronous assertion, synchronous release
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage;

  // The only flops with an asynchronous reset. Everything else takes
  // reset_out_n as a synchronous reset, since the scan flops have none.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      reset_out_n <= 1'b0;
    end
    else begin
      first_stage <= 1'b1;
      reset_out_n <= first_stage;
    end
  end

endmodule
