// ----------------------------------------------------------------------------
// rekey_equivalence.sv : re-key lock table against its reference
// ----------------------------------------------------------------------------

module rekey_equivalence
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
  input  logic                                  free
);

  localparam int ENTRIES = LOCK_ENTRIES;

  // ==========================================================================
  // Both tables on the same inputs
  // ==========================================================================
  logic [HOSTS-1:0]                             grant_reference;
  logic                                         head_valid_reference;
  logic                                         head_increment_reference;
  logic                                         head_open_reference;
  logic [L5_NODE_BITS-1:0]                      head_node_reference;
  logic [7:0][LOCK_COUNT_BITS-1:0]              head_count_reference;
  logic [HOSTS-1:0]                             head_holders_reference;

  logic [HOSTS-1:0]                             grant_design;
  logic                                         head_valid_design;
  logic                                         head_increment_design;
  logic                                         head_open_design;
  logic [L5_NODE_BITS-1:0]                      head_node_design;
  logic [7:0][LOCK_COUNT_BITS-1:0]              head_count_design;
  logic [HOSTS-1:0]                             head_holders_design;

  lock_table_reference u_reference (
    .clk            (clk),
    .reset_n        (reset_n),
    .req_valid      (req_valid),
    .req_increment  (req_increment),
    .req_node       (req_node),
    .req_child      (req_child),
    .rekey          (rekey),
    .grant          (grant_reference),
    .head_valid     (head_valid_reference),
    .head_increment (head_increment_reference),
    .head_open      (head_open_reference),
    .head_node      (head_node_reference),
    .head_count     (head_count_reference),
    .head_holders   (head_holders_reference),
    .close          (close),
    .free           (free)
  );

  lock_table u_design (
    .clk            (clk),
    .reset_n        (reset_n),
    .req_valid      (req_valid),
    .req_increment  (req_increment),
    .req_node       (req_node),
    .req_child      (req_child),
    .rekey          (rekey),
    .grant          (grant_design),
    .head_valid     (head_valid_design),
    .head_increment (head_increment_design),
    .head_open      (head_open_design),
    .head_node      (head_node_design),
    .head_count     (head_count_design),
    .head_holders   (head_holders_design),
    .close          (close),
    .free           (free)
  );

  // ==========================================================================
  // Ports and state
  // ==========================================================================
  logic                   ports_match;
  logic                   ring_match;
  logic [ENTRIES-1:0]     entry_match;
  logic                   open_entries_ok;

  always_comb begin
    ports_match = grant_design == grant_reference
                  && head_valid_design == head_valid_reference
                  && head_increment_design == head_increment_reference
                  && head_open_design == head_open_reference
                  && head_node_design == head_node_reference
                  && head_count_design == head_count_reference
                  && head_holders_design == head_holders_reference;

    ring_match = u_design.pointer == HOSTS'(1) << u_reference.pointer
                 && u_design.grant_q == u_reference.grant_q
                 && u_design.grant_qq == u_reference.grant_qq
                 && u_design.head == ENTRIES'(1) << u_reference.head_index
                 && u_design.tail == ENTRIES'(1) << u_reference.tail_index
                 && u_reference.occupancy <= 5'(ENTRIES)
                 && u_reference.tail_index == u_reference.head_index + u_reference.occupancy[3:0];
    for (int entry = 0; entry < ENTRIES; entry++) begin
      ring_match = ring_match
                   && u_reference.entry_valid[entry] == ({1'b0, 4'(entry) - u_reference.head_index} < u_reference.occupancy);
    end

    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_match[entry] = u_design.entry_valid[entry] == u_reference.entry_valid[entry]
                           && u_design.entry_open[entry] == u_reference.entry_open[entry]
                           && (!u_reference.entry_valid[entry]
                               || (u_design.entry_increment[entry] == u_reference.entry_increment[entry]
                                   && u_design.entry_node[entry] == u_reference.entry_node[entry]
                                   && u_design.entry_holders[entry] == u_reference.entry_holders[entry]
                                   && u_design.entry_count[entry] == u_reference.entry_count[entry]));
    end

    // open entries are valid INCREMENT entries with a holder, one at most
    // for each node
    open_entries_ok = (u_reference.entry_open & ~(u_reference.entry_valid & u_reference.entry_increment)) == '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      open_entries_ok = open_entries_ok && (!u_reference.entry_open[entry] || u_reference.entry_holders[entry] != '0);
    end
    for (int first = 0; first < ENTRIES; first++) begin
      for (int second = first + 1; second < ENTRIES; second++) begin
        open_entries_ok = open_entries_ok
                          && !(u_reference.entry_open[first] && u_reference.entry_open[second]
                               && u_reference.entry_node[first] == u_reference.entry_node[second]);
      end
    end
  end

  // ==========================================================================
  // Property
  // ==========================================================================
  // The state match holds in every cycle after the first reset. It is proved
  // by induction on its own, so the design's assertions are not used.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      assert (ports_match && ring_match && &entry_match && open_entries_ok);
    end
  end

endmodule
