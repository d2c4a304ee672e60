// ----------------------------------------------------------------------------
// lock_table_equivalence.sv : lock table against its reference, every port
// ----------------------------------------------------------------------------

module lock_table_equivalence
  import ite_pkg::*;
#(
  parameter int PART = 0
)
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
  logic                   decision_match;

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

    decision_match = u_design.pick == (u_reference.picked_valid ? HOSTS'(1) << u_reference.picked : '0)
                     && u_design.take == ((u_reference.take_merge || u_reference.take_allocate)
                                          ? HOSTS'(1) << u_reference.picked : '0)
                     && u_design.allocate == u_reference.take_allocate
                     && u_design.entry_merge == (u_reference.take_merge ? u_reference.merge_entry : '0)
                     && (!u_reference.picked_valid
                         || (u_design.picked_child == 8'(1) << u_reference.picked_child
                             && u_design.picked_node == u_reference.picked_node
                             && u_design.picked_increment == u_reference.picked_increment));
  end

  // ==========================================================================
  // Proof parts
  // ==========================================================================
  // PART 0 runs from reset and checks every output and the state match.
  // The other parts each take one step from any state that matches. PART 7
  // shows that matching states out of reset make the same decision, PART 1
  // to 4 then check four entries each, PART 5 the ring and arbitration state
  // and PART 6 the ports. Together they make the state match inductive, so
  // the outputs agree in every cycle after reset. The design's own
  // assertions (one open entry per node, open entries valid INCREMENT
  // entries, one-hot pointers) stand as assumptions, because
  // lock_table_bound.sby proves them in every reachable state.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (PART == 0) begin
      if (first) begin
        assume (!reset_n);
      end
      else begin
        assert (ports_match && ring_match && &entry_match);
      end
    end
    else if (first) begin
      assume (ring_match && &entry_match);
      if (PART == 6) begin
        assert (ports_match);
      end
      if (PART == 7) begin
        assert (!reset_n || decision_match);
      end
      if (PART >= 1 && PART <= 5) begin
        assume (!reset_n || decision_match);
      end
    end
    else if (PART >= 1 && PART <= 4) begin
      assert (&entry_match[4*PART-1 -: 4]);
    end
    else if (PART == 5) begin
      assert (ring_match);
    end
  end

endmodule
