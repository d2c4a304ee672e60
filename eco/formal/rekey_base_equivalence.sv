// ----------------------------------------------------------------------------
// rekey_base_equivalence.sv : re-key lock table, bits clear, against the base
// ----------------------------------------------------------------------------

module rekey_base_equivalence
  import ite_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic [HOSTS-1:0]                      req_valid,
  input  logic [HOSTS-1:0]                      req_increment,
  input  logic [HOSTS-1:0][L5_NODE_BITS-1:0]    req_node,
  input  logic [HOSTS-1:0][2:0]                 req_child,
  input  logic                                  close,
  input  logic                                  free
);

  localparam int ENTRIES = LOCK_ENTRIES;

  // ==========================================================================
  // Both tables on the same inputs
  // ==========================================================================
  logic [HOSTS-1:0]                             grant_base;
  logic                                         head_valid_base;
  logic                                         head_increment_base;
  logic                                         head_open_base;
  logic [L5_NODE_BITS-1:0]                      head_node_base;
  logic [7:0][LOCK_COUNT_BITS-1:0]              head_count_base;
  logic [HOSTS-1:0]                             head_holders_base;

  logic [HOSTS-1:0]                             grant_rekey;
  logic                                         head_valid_rekey;
  logic                                         head_increment_rekey;
  logic                                         head_open_rekey;
  logic [L5_NODE_BITS-1:0]                      head_node_rekey;
  logic [7:0][LOCK_COUNT_BITS-1:0]              head_count_rekey;
  logic [HOSTS-1:0]                             head_holders_rekey;

  lock_table_base u_base (
    .clk            (clk),
    .reset_n        (reset_n),
    .req_valid      (req_valid),
    .req_increment  (req_increment),
    .req_node       (req_node),
    .req_child      (req_child),
    .grant          (grant_base),
    .head_valid     (head_valid_base),
    .head_increment (head_increment_base),
    .head_open      (head_open_base),
    .head_node      (head_node_base),
    .head_count     (head_count_base),
    .head_holders   (head_holders_base),
    .close          (close),
    .free           (free)
  );

  lock_table u_rekey (
    .clk            (clk),
    .reset_n        (reset_n),
    .req_valid      (req_valid),
    .req_increment  (req_increment),
    .req_node       (req_node),
    .req_child      (req_child),
    .rekey          ('0),
    .grant          (grant_rekey),
    .head_valid     (head_valid_rekey),
    .head_increment (head_increment_rekey),
    .head_open      (head_open_rekey),
    .head_node      (head_node_rekey),
    .head_count     (head_count_rekey),
    .head_holders   (head_holders_rekey),
    .close          (close),
    .free           (free)
  );

  // ==========================================================================
  // Ports and state
  // ==========================================================================
  // Entry fields are not reset, so they are compared for valid entries only.
  // An open entry must be valid, because the merge compare reads the count
  // of every open entry.
  logic                   ports_match;
  logic                   ring_match;
  logic [ENTRIES-1:0]     entry_match;

  always_comb begin
    ports_match = grant_rekey == grant_base
                  && head_valid_rekey == head_valid_base
                  && head_increment_rekey == head_increment_base
                  && head_open_rekey == head_open_base
                  && head_node_rekey == head_node_base
                  && head_count_rekey == head_count_base
                  && head_holders_rekey == head_holders_base;

    // The revision grants a merge from the OR of every entry's merge, which
    // is the picked slice's own only while the pointer is one-hot.
    ring_match = u_rekey.pointer == u_base.pointer
                 && u_base.pointer != '0
                 && (u_base.pointer & (u_base.pointer - 1'b1)) == '0
                 && u_rekey.grant_q == u_base.grant_q
                 && u_rekey.grant_qq == u_base.grant_qq
                 && u_rekey.head == u_base.head
                 && u_rekey.tail == u_base.tail;

    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_match[entry] = u_rekey.entry_valid[entry] == u_base.entry_valid[entry]
                           && u_rekey.entry_open[entry] == u_base.entry_open[entry]
                           && (!u_base.entry_open[entry] || u_base.entry_valid[entry])
                           && (!u_base.entry_valid[entry]
                               || (u_rekey.entry_increment[entry] == u_base.entry_increment[entry]
                                   && u_rekey.entry_node[entry] == u_base.entry_node[entry]
                                   && u_rekey.entry_holders[entry] == u_base.entry_holders[entry]
                                   && u_rekey.entry_count[entry] == u_base.entry_count[entry]));
    end
  end

  // ==========================================================================
  // Property
  // ==========================================================================
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      assert (ports_match && ring_match && &entry_match);
    end
  end

endmodule
