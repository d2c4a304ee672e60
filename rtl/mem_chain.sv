// ----------------------------------------------------------------------------
// mem_chain.sv : memory request chain and response broadcast
// ----------------------------------------------------------------------------

module mem_chain
  import ite_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  // slices
  input  logic [HOSTS-1:0]        slice_req_valid,
  output logic [HOSTS-1:0]        slice_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HOSTS-1:0][63:0]  slice_req_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [HOSTS-1:0][255:0] slice_req_data,
  output logic [HOSTS-1:0]        slice_rsp_valid,

  // shared walker
  input  logic                    walker_req_valid,
  output logic                    walker_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]             walker_req_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]            walker_req_data,
  output logic                    walker_rsp_valid,

  // broadcast response
  output logic [63:0]             rsp_header,
  output logic [255:0]            rsp_data,

  // memory port
  output logic                    mem_req_valid,
  input  logic                    mem_req_ready,
  output logic [63:0]             mem_req_header,
  output logic [255:0]            mem_req_data,
  input  logic                    mem_rsp_valid,
  output logic                    mem_rsp_ready,
  input  logic [63:0]             mem_rsp_header,
  input  logic [255:0]            mem_rsp_data
);

  // A beat carries header bits [41:0] and the data. Bits [63:42] are zero.
  localparam int BEAT_BITS = 42 + 256;

  typedef logic [BEAT_BITS-1:0] beat_t;

  function automatic beat_t beat_of(input logic [41:0] header, input logic [255:0] data,
                                    input logic [2:0] source);
    logic [41:0] fields;
    fields                                = header;
    fields[MEM_SOURCE_MSB:MEM_SOURCE_LSB] = source;
    return {data, fields};
  endfunction

  function automatic logic pair_first_of(input logic [1:0] header);
    return header[MEM_WRITE_BIT] && !header[MEM_BEAT_BIT];
  endfunction

  // ==========================================================================
  // Request stages, west to east
  // ==========================================================================
  logic [HOSTS:0]                stage_valid;
  logic [HOSTS:0]                stage_ready;
  logic [HOSTS:0][BEAT_BITS-1:0] stage_data;
  logic [HOSTS:0][2:0]           stage_source;
  logic [HOSTS:0]                stage_pair_first;

  // stage 0 has no neighbour to the west
  chain_stage #(
    .INPUTS (1),
    .WIDTH  (BEAT_BITS)
  ) u_stage0 (
    .clk            (clk),
    .reset_n        (reset_n),
    .in_valid       (slice_req_valid[0]),
    .in_ready       (slice_req_ready[0]),
    .in_data        (beat_of(slice_req_header[0][41:0], slice_req_data[0], 3'd0)),
    .in_source      (3'd0),
    .in_pair_first  (pair_first_of(slice_req_header[0][1:0])),
    .in_enable      (1'b1),
    .out_valid      (stage_valid[0]),
    .out_ready      (stage_ready[0]),
    .out_data       (stage_data[0]),
    .out_source     (stage_source[0]),
    .out_pair_first (stage_pair_first[0])
  );

  for (genvar slice = 1; slice < HOSTS; slice++) begin : g_stage
    logic [1:0] ready;

    chain_stage #(
      .INPUTS (2),
      .WIDTH  (BEAT_BITS)
    ) u_stage (
      .clk            (clk),
      .reset_n        (reset_n),
      .in_valid       ({slice_req_valid[slice], stage_valid[slice-1]}),
      .in_ready       (ready),
      .in_data        ({beat_of(slice_req_header[slice][41:0], slice_req_data[slice], 3'(slice)),
                        stage_data[slice-1]}),
      .in_source      ({3'(slice), stage_source[slice-1]}),
      .in_pair_first  ({pair_first_of(slice_req_header[slice][1:0]), stage_pair_first[slice-1]}),
      .in_enable      (1'b1),
      .out_valid      (stage_valid[slice]),
      .out_ready      (stage_ready[slice]),
      .out_data       (stage_data[slice]),
      .out_source     (stage_source[slice]),
      .out_pair_first (stage_pair_first[slice])
    );

    assign stage_ready[slice-1]   = ready[0];
    assign slice_req_ready[slice] = ready[1];
  end

  // ==========================================================================
  // Port stage
  // ==========================================================================
  logic [1:0]  port_ready;

  // A third entry lets a write wait for its second beat at full rate
  chain_stage #(
    .INPUTS     (2),
    .WIDTH      (BEAT_BITS),
    .DEPTH      (3),
    .HOLD_PAIRS (1'b1)
  ) u_port_stage (
    .clk            (clk),
    .reset_n        (reset_n),
    .in_valid       ({walker_req_valid, stage_valid[HOSTS-1]}),
    .in_ready       (port_ready),
    .in_data        ({beat_of(walker_req_header[41:0], walker_req_data, SOURCE_SHARED_WALKER),
                      stage_data[HOSTS-1]}),
    .in_source      ({SOURCE_SHARED_WALKER, stage_source[HOSTS-1]}),
    .in_pair_first  ({pair_first_of(walker_req_header[1:0]), stage_pair_first[HOSTS-1]}),
    .in_enable      (1'b1),
    .out_valid      (stage_valid[HOSTS]),
    .out_ready      (stage_ready[HOSTS]),
    .out_data       (stage_data[HOSTS]),
    .out_source     (stage_source[HOSTS]),
    .out_pair_first (stage_pair_first[HOSTS])
  );

  assign stage_ready[HOSTS-1] = port_ready[0];
  assign walker_req_ready     = port_ready[1];

  // The port's valid is held low in reset, including the cycle in which the
  // reset is asserted asynchronously.
  assign mem_req_valid      = stage_valid[HOSTS] && reset_n;
  assign stage_ready[HOSTS] = mem_req_ready;
  assign mem_req_header     = {22'd0, stage_data[HOSTS][41:0]};
  assign mem_req_data       = stage_data[HOSTS][BEAT_BITS-1:42];

  // ==========================================================================
  // Response register
  // ==========================================================================
  logic           ready_q;
  logic [HOSTS:0] rsp_valid_q;
  logic [63:0]    rsp_header_q;
  logic [255:0]   rsp_data_q;
  logic           take;

  assign take = mem_rsp_valid && ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q     <= 1'b0;
      rsp_valid_q <= '0;
    end
    else begin
      ready_q <= 1'b1;
      for (int source = 0; source <= HOSTS; source++) begin
        rsp_valid_q[source] <= take && mem_rsp_header[MEM_SOURCE_MSB:MEM_SOURCE_LSB] == 3'(source);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      rsp_header_q <= mem_rsp_header;
      rsp_data_q   <= mem_rsp_data;
    end
  end

  assign mem_rsp_ready    = ready_q && reset_n;
  assign slice_rsp_valid  = rsp_valid_q[HOSTS-1:0];
  assign walker_rsp_valid = rsp_valid_q[HOSTS];
  assign rsp_header       = rsp_header_q;
  assign rsp_data         = rsp_data_q;

endmodule
