// ----------------------------------------------------------------------------
// slice_write_back_buffer.sv : addresses of node writes in flight
// ----------------------------------------------------------------------------
module slice_write_back_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // allocation at the first write beat
  input  logic        allocate,
  input  logic [30:0] allocate_address,
  output logic [1:0]  free_index,
  output logic        full,

  // release at the write response
  input  logic        release_valid,
  input  logic [1:0]  release_index,

  // hazard check for a node fetch
  input  logic [30:0] check_address,
  output logic        check_hit
);

  logic [3:0]  entry_valid;
  logic [30:0] entry_address [4];
  logic [3:0]  entry_match;

  // first free entry
  always_comb begin
    free_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_index = 2'(i);
      end
    end
  end

  assign full = &entry_valid;

  // address compare
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_match[i] = entry_valid[i] && entry_address[i] == check_address;
    end
  end

  assign check_hit = |entry_match;

  // entry state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end
    else begin
      for (int i = 0; i < 4; i++) begin
        if (allocate && free_index == 2'(i)) begin
          entry_valid[i] <= 1'b1;
        end
        else if (release_valid && release_index == 2'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_address
    logic        address_clk;
    logic [30:0] address_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate && free_index == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address_q <= allocate_address;
    end

    assign entry_address[entry] = address_q;
  end

endmodule
