// ----------------------------------------------------------------------------
// skid_buffer.sv : two-entry output buffer with registered ready
// ----------------------------------------------------------------------------
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // from the sender
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // port
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // ==========================================================================
  // Control
  // ==========================================================================
  // The port's ready reaches only the two valid flops and the output
  // register's clock gate. The skid register takes every accepted word, and
  // counts as full only when the output register could not pass it on.
  logic skid_valid;
  logic out_open;

  assign in_ready = !skid_valid;
  assign out_open = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      out_valid  <= !out_open || skid_valid || in_valid;
      skid_valid <= !out_open && (skid_valid || in_valid);
    end
  end

  // ==========================================================================
  // Data
  // ==========================================================================
  // The clock gates are opened from flops and the port's ready alone, and
  // never from in_valid, which comes late from the sender's state logic. A
  // register loaded while its word is not valid is ignored by the valid flops.
  logic [WIDTH-1:0] skid_data;
  logic             out_clk;
  logic             skid_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_open),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

endmodule
