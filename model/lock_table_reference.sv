// ----------------------------------------------------------------------------
// lock_table_reference.sv : behavioural lock table, one decision a cycle
// ----------------------------------------------------------------------------

module lock_table_reference
  import ite_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset_n,

  input  logic [HOSTS-1:0]                            req_valid,
  input  logic [HOSTS-1:0]                            req_increment,
  input  logic [HOSTS-1:0][L5_NODE_BITS-1:0]          req_node,
  input  logic [HOSTS-1:0][2:0]                       req_child,
  output logic [HOSTS-1:0]                            grant,

  output logic                                        head_valid,
  output logic                                        head_increment,
  output logic                                        head_open,
  output logic [L5_NODE_BITS-1:0]                     head_node,
  output logic [7:0][LOCK_COUNT_BITS-1:0]             head_count,
  output logic [HOSTS-1:0]                            head_holders,
  input  logic                                        close,
  input  logic                                        free
);

  localparam int INDEX_BITS = $clog2(LOCK_ENTRIES);
  localparam logic [LOCK_COUNT_BITS-1:0] COUNT_MAX = '1;

  // ==========================================================================
  // State
  // ==========================================================================
  logic [LOCK_ENTRIES-1:0]                               entry_valid;
  logic [LOCK_ENTRIES-1:0]                               entry_increment;
  logic [LOCK_ENTRIES-1:0]                               entry_open;
  logic [LOCK_ENTRIES-1:0][L5_NODE_BITS-1:0]             entry_node;
  logic [LOCK_ENTRIES-1:0][HOSTS-1:0]                    entry_holders;
  logic [LOCK_ENTRIES-1:0][7:0][LOCK_COUNT_BITS-1:0]     entry_count;

  logic [INDEX_BITS-1:0]              head_index;
  logic [INDEX_BITS-1:0]              tail_index;
  logic [INDEX_BITS:0]                occupancy;
  logic [1:0]                         pointer;
  logic [HOSTS-1:0]                   grant_q;
  logic [HOSTS-1:0]                   grant_qq;

  // ==========================================================================
  // Pick and compare
  // ==========================================================================
  logic                               picked_valid;
  logic [1:0]                         picked;
  logic                               picked_increment;
  logic [L5_NODE_BITS-1:0]            picked_node;
  logic [2:0]                         picked_child;
  logic                               node_found;
  logic                               open_found;
  logic                               merge_found;
  logic [LOCK_ENTRIES-1:0]            merge_entry;
  logic                               table_full;
  logic                               take_merge;
  logic                               take_allocate;
  logic                               head_live;

  always_comb begin
    picked_valid = 1'b0;
    picked       = '0;
    for (int step = 0; step < HOSTS; step++) begin
      logic [1:0] slice;
      slice = pointer + 2'(step);
      if (!picked_valid && req_valid[slice] && !grant_q[slice] && !grant_qq[slice]) begin
        picked_valid = 1'b1;
        picked       = slice;
      end
    end

    picked_increment = req_increment[picked];
    picked_node      = req_node[picked];
    picked_child     = req_child[picked];

    node_found  = 1'b0;
    open_found  = 1'b0;
    merge_found = 1'b0;
    merge_entry = '0;
    for (int entry = 0; entry < LOCK_ENTRIES; entry++) begin
      if (entry_valid[entry] && entry_node[entry] == picked_node) begin
        node_found = 1'b1;
        if (entry_open[entry]) begin
          open_found = 1'b1;
          if (entry_increment[entry] && entry_count[entry][picked_child] != COUNT_MAX) begin
            merge_found        = 1'b1;
            merge_entry[entry] = 1'b1;
          end
        end
      end
    end

    table_full    = occupancy == (INDEX_BITS+1)'(LOCK_ENTRIES);
    take_merge    = picked_valid && picked_increment && merge_found;
    take_allocate = picked_valid && !table_full && (picked_increment ? !open_found : !node_found);
    head_live     = entry_valid[head_index];
  end

  // ==========================================================================
  // Update
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_open  <= '0;
      head_index  <= '0;
      tail_index  <= '0;
      occupancy   <= '0;
      pointer     <= '0;
      grant_q     <= '0;
      grant_qq    <= '0;
    end
    else begin
      // the pointer passes the picked slice even when its request waits
      if (picked_valid) begin
        pointer <= picked + 2'd1;
      end

      grant_q  <= '0;
      grant_qq <= grant_q;
      if (take_merge || take_allocate) begin
        grant_q[picked] <= 1'b1;
      end

      // at most one entry of a node is open, so at most one merges
      for (int entry = 0; entry < LOCK_ENTRIES; entry++) begin
        if (take_merge && merge_entry[entry]) begin
          entry_count[entry][picked_child] <= entry_count[entry][picked_child] + 1'b1;
          entry_holders[entry][picked]     <= 1'b1;
        end
      end

      if (take_allocate) begin
        entry_valid[tail_index]                <= 1'b1;
        entry_increment[tail_index]            <= picked_increment;
        entry_open[tail_index]                 <= picked_increment;
        entry_node[tail_index]                 <= picked_node;
        entry_holders[tail_index]              <= '0;
        entry_holders[tail_index][picked]      <= 1'b1;
        entry_count[tail_index]                <= '0;
        entry_count[tail_index][picked_child]  <= 1;
        tail_index                             <= tail_index + 1'b1;
      end

      // The walker's ports act on the head as it stands this cycle, so a
      // merge decided in the same cycle lands before the counts are read.
      if (close && head_live) begin
        entry_open[head_index] <= 1'b0;
      end

      if (free && head_live) begin
        entry_valid[head_index] <= 1'b0;
        entry_open[head_index]  <= 1'b0;
        head_index              <= head_index + 1'b1;
      end

      occupancy <= occupancy + (INDEX_BITS+1)'(take_allocate) - (INDEX_BITS+1)'(free && head_live);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  assign grant          = grant_q;
  assign head_valid     = head_live;
  assign head_increment = head_live && entry_increment[head_index];
  assign head_open      = head_live && entry_open[head_index];
  assign head_node      = head_live ? entry_node[head_index] : '0;
  assign head_count     = head_live ? entry_count[head_index] : '0;
  assign head_holders   = head_live ? entry_holders[head_index] : '0;

endmodule
