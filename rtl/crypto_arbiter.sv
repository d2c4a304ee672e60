// ----------------------------------------------------------------------------
// crypto_arbiter.sv : pad request arbiter and in-order pad return
// ----------------------------------------------------------------------------

module crypto_arbiter
  import ite_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // slices
  input  logic [HOSTS-1:0]       slice_req_valid,
  output logic [HOSTS-1:0]       slice_req_ready,
  input  logic [HOSTS-1:0][55:0] slice_req_counter,
  input  logic [HOSTS-1:0][31:0] slice_req_address,
  output logic [HOSTS-1:0]       slice_rsp_valid,

  // shared walker
  input  logic                   walker_req_valid,
  output logic                   walker_req_ready,
  input  logic [55:0]            walker_req_counter,
  input  logic [31:0]            walker_req_address,
  output logic                   walker_rsp_valid,

  // broadcast pad
  output logic [63:0]            rsp_pad,

  // crypto port
  output logic                   crypto_req_valid,
  input  logic                   crypto_req_ready,
  output logic [55:0]            crypto_req_counter,
  output logic [31:0]            crypto_req_address,
  input  logic                   crypto_rsp_valid,
  output logic                   crypto_rsp_ready,
  input  logic [63:0]            crypto_rsp_pad
);

  localparam int REQUEST_BITS = 56 + 32;

  // no pairs on this channel, and the source travels in the FIFO
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] pair_unused;
  logic [2:0] port_source;
  logic       source_empty;
  logic       source_full;
  /* verilator lint_on UNUSEDSIGNAL */
  localparam int SOURCE_INDEX_BITS = 5;
  localparam int SOURCE_DEPTH = 1 << SOURCE_INDEX_BITS;

  // ==========================================================================
  // West chain (slices 0 and 1) and east chain (slices 3 and 2)
  // ==========================================================================
  logic [REQUEST_BITS-1:0] west0_data;
  logic [REQUEST_BITS-1:0] west_data;
  logic [REQUEST_BITS-1:0] east3_data;
  logic [REQUEST_BITS-1:0] east_data;
  logic [2:0]              west0_source;
  logic [2:0]              west_source;
  logic [2:0]              east3_source;
  logic [2:0]              east_source;
  logic                    west0_valid;
  logic                    west0_ready;
  logic                    west_valid;
  logic                    west_ready;
  logic                    east3_valid;
  logic                    east3_ready;
  logic                    east_valid;
  logic                    east_ready;
  logic [1:0]              west_in_ready;
  logic [1:0]              east_in_ready;

  chain_stage #(
    .INPUTS (1),
    .WIDTH  (REQUEST_BITS)
  ) u_west0 (
    .clk            (clk),
    .reset_n        (reset_n),
    .in_valid       (slice_req_valid[0]),
    .in_ready       (slice_req_ready[0]),
    .in_data        ({slice_req_counter[0], slice_req_address[0]}),
    .in_source      (3'd0),
    .in_pair_first  (1'b0),
    .in_enable      (1'b1),
    .out_valid      (west0_valid),
    .out_ready      (west0_ready),
    .out_data       (west0_data),
    .out_source     (west0_source),
    .out_pair_first (pair_unused[0])
  );

  chain_stage #(
    .INPUTS (2),
    .WIDTH  (REQUEST_BITS)
  ) u_west1 (
    .clk            (clk),
    .reset_n        (reset_n),
    .in_valid       ({slice_req_valid[1], west0_valid}),
    .in_ready       (west_in_ready),
    .in_data        ({{slice_req_counter[1], slice_req_address[1]}, west0_data}),
    .in_source      ({3'd1, west0_source}),
    .in_pair_first  (2'b00),
    .in_enable      (1'b1),
    .out_valid      (west_valid),
    .out_ready      (west_ready),
    .out_data       (west_data),
    .out_source     (west_source),
    .out_pair_first (pair_unused[1])
  );

  assign west0_ready        = west_in_ready[0];
  assign slice_req_ready[1] = west_in_ready[1];

  chain_stage #(
    .INPUTS (1),
    .WIDTH  (REQUEST_BITS)
  ) u_east3 (
    .clk            (clk),
    .reset_n        (reset_n),
    .in_valid       (slice_req_valid[3]),
    .in_ready       (slice_req_ready[3]),
    .in_data        ({slice_req_counter[3], slice_req_address[3]}),
    .in_source      (3'd3),
    .in_pair_first  (1'b0),
    .in_enable      (1'b1),
    .out_valid      (east3_valid),
    .out_ready      (east3_ready),
    .out_data       (east3_data),
    .out_source     (east3_source),
    .out_pair_first (pair_unused[2])
  );

  chain_stage #(
    .INPUTS (2),
    .WIDTH  (REQUEST_BITS)
  ) u_east2 (
    .clk            (clk),
    .reset_n        (reset_n),
    .in_valid       ({slice_req_valid[2], east3_valid}),
    .in_ready       (east_in_ready),
    .in_data        ({{slice_req_counter[2], slice_req_address[2]}, east3_data}),
    .in_source      ({3'd2, east3_source}),
    .in_pair_first  (2'b00),
    .in_enable      (1'b1),
    .out_valid      (east_valid),
    .out_ready      (east_ready),
    .out_data       (east_data),
    .out_source     (east_source),
    .out_pair_first (pair_unused[3])
  );

  assign east3_ready        = east_in_ready[0];
  assign slice_req_ready[2] = east_in_ready[1];

  // ==========================================================================
  // Centre arbiter at the port
  // ==========================================================================
  // A request enters only while the source FIFO has room for it, so every
  // pad that the engine returns finds its requester's number.
  logic [2:0]              centre_ready;
  logic [REQUEST_BITS-1:0] port_data;
  logic                    port_valid;
  logic                    source_room;
  logic [SOURCE_INDEX_BITS:0] outstanding;
  logic                    enter;
  logic [2:0]              enter_source;

  chain_stage #(
    .INPUTS (3),
    .WIDTH  (REQUEST_BITS)
  ) u_centre (
    .clk            (clk),
    .reset_n        (reset_n),
    .in_valid       ({walker_req_valid, east_valid, west_valid}),
    .in_ready       (centre_ready),
    .in_data        ({{walker_req_counter, walker_req_address}, east_data, west_data}),
    .in_source      ({SOURCE_SHARED_WALKER, east_source, west_source}),
    .in_pair_first  (3'b000),
    .in_enable      (source_room),
    .out_valid      (port_valid),
    .out_ready      (crypto_req_ready),
    .out_data       (port_data),
    .out_source     (port_source),
    .out_pair_first (pair_unused[4])
  );

  assign west_ready       = centre_ready[0];
  assign east_ready       = centre_ready[1];
  assign walker_req_ready = centre_ready[2];

  assign crypto_req_valid   = port_valid && reset_n;
  assign crypto_req_counter = port_data[REQUEST_BITS-1:32];
  assign crypto_req_address = port_data[31:0];

  // ==========================================================================
  // Source FIFO
  // ==========================================================================
  logic       ready_q;
  logic       pad_take;
  logic [2:0] pad_source;

  assign enter        = |centre_ready;
  assign enter_source = centre_ready[2] ? SOURCE_SHARED_WALKER
                      : centre_ready[1] ? east_source
                      : west_source;
  assign pad_take     = crypto_rsp_valid && ready_q;
  assign source_room  = outstanding != (SOURCE_INDEX_BITS+1)'(SOURCE_DEPTH);

  small_fifo #(
    .WIDTH      (3),
    .INDEX_BITS (SOURCE_INDEX_BITS)
  ) u_source_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (enter),
    .push_data (enter_source),
    .pop       (pad_take),
    .pop_data  (pad_source),
    .empty     (source_empty),
    .full      (source_full)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
    end
    else begin
      outstanding <= outstanding + (SOURCE_INDEX_BITS+1)'(enter) - (SOURCE_INDEX_BITS+1)'(pad_take);
    end
  end

  // ==========================================================================
  // Pad register
  // ==========================================================================
  logic [HOSTS:0] pad_valid_q;
  logic [63:0]    pad_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q     <= 1'b0;
      pad_valid_q <= '0;
    end
    else begin
      ready_q <= 1'b1;
      for (int source = 0; source <= HOSTS; source++) begin
        pad_valid_q[source] <= pad_take && pad_source == 3'(source);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pad_take) begin
      pad_q <= crypto_rsp_pad;
    end
  end

  assign crypto_rsp_ready = ready_q && reset_n;
  assign slice_rsp_valid  = pad_valid_q[HOSTS-1:0];
  assign walker_rsp_valid = pad_valid_q[HOSTS];
  assign rsp_pad          = pad_q;

endmodule
