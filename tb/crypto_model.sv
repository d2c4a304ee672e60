// ----------------------------------------------------------------------------
// crypto_model.sv : inline encryption engine model returning pads
// ----------------------------------------------------------------------------

module crypto_model (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [55:0] req_counter,
  input  logic [31:0] req_address,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_pad
);

  import ite_pkg::*;
  import ite_model_pkg::*;
  import bench_pkg::*;

  logic [63:0] pads [$];
  longint      due  [$];
  longint      cycle;
  longint      last_due;

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_pad = '0;
    cycle = 0;
    last_due = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (!reset_n) begin
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
      pads.delete();
      due.delete();
      last_due = 0;
    end
    else begin
      // requests
      if (req_valid && req_ready) begin
        longint ready_at;
        pad_requests++;
        if (req_address[31] ? req_address[31:27] != {DATA_ADDRESS_KIND, 1'b0}
                            : (req_address[27:0] >> (24 - 3 * int'(req_address[30:28]))) != 0) begin
          report_error($sformatf("pad request address 0x%08h is neither a data nor a node address (interface 1.2, 1.3)",
                                 req_address));
        end
        ready_at = cycle + $urandom_range(crypto_latency_max, crypto_latency_min);
        if (ready_at < last_due) begin
          ready_at = last_due;
        end
        last_due = ready_at;
        pads.push_back(pad_function(engine_key, req_counter, req_address));
        due.push_back(ready_at);
      end
      req_ready <= ($urandom_range(99) < crypto_ready_percent);

      // pads in request order
      if (rsp_valid && rsp_ready) begin
        rsp_valid <= 1'b0;
      end
      if (!(rsp_valid && !rsp_ready) && pads.size() > 0 && due[0] <= cycle) begin
        rsp_valid <= 1'b1;
        rsp_pad <= pads.pop_front();
        void'(due.pop_front());
      end
    end
  end

endmodule
