// ----------------------------------------------------------------------------
// rekey_bound.sv : re-key lock table assertions under free inputs
// ----------------------------------------------------------------------------

module rekey_bound
  import ite_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic [HOSTS-1:0]                      req_valid,
  input  logic [HOSTS-1:0]                      req_increment,
  input  logic [HOSTS-1:0][L5_NODE_BITS-1:0]    req_node,
  input  logic [HOSTS-1:0][2:0]                 req_child,
  input  logic [HOSTS-1:0]                      rekey,
  input  logic                                  close,
  input  logic                                  free,
  output logic [HOSTS-1:0]                      grant,
  output logic                                  head_valid,
  output logic                                  head_increment,
  output logic                                  head_open,
  output logic [L5_NODE_BITS-1:0]               head_node,
  output logic [7:0][LOCK_COUNT_BITS-1:0]       head_count,
  output logic [HOSTS-1:0]                      head_holders
);

  lock_table u_design (
    .clk            (clk),
    .reset_n        (reset_n),
    .req_valid      (req_valid),
    .req_increment  (req_increment),
    .req_node       (req_node),
    .req_child      (req_child),
    .rekey          (rekey),
    .grant          (grant),
    .head_valid     (head_valid),
    .head_increment (head_increment),
    .head_open      (head_open),
    .head_node      (head_node),
    .head_count     (head_count),
    .head_holders   (head_holders),
    .close          (close),
    .free           (free)
  );

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

endmodule
