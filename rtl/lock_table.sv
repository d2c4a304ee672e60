// ----------------------------------------------------------------------------
// lock_table.sv : L5 lock table, merge and allocate loop
// ----------------------------------------------------------------------------

module lock_table
  import ite_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,

  input  logic [HOSTS-1:0]                      req_valid,
  input  logic [HOSTS-1:0]                      req_increment,
  input  logic [HOSTS-1:0][L5_NODE_BITS-1:0]    req_node,
  input  logic [HOSTS-1:0][2:0]                 req_child,
  output logic [HOSTS-1:0]                      grant,

  output logic                                  head_valid,
  output logic                                  head_increment,
  output logic                                  head_open,
  output logic [L5_NODE_BITS-1:0]               head_node,
  output logic [7:0][LOCK_COUNT_BITS-1:0]       head_count,
  output logic [HOSTS-1:0]                      head_holders,
  input  logic                                  close,
  input  logic                                  free
);

  localparam int ENTRIES = LOCK_ENTRIES;

  // ==========================================================================
  // State
  // ==========================================================================
  logic [ENTRIES-1:0]                           entry_valid;
  logic [ENTRIES-1:0]                           entry_increment;
  logic [ENTRIES-1:0]                           entry_open;
  logic [ENTRIES-1:0][L5_NODE_BITS-1:0]         entry_node;
  logic [ENTRIES-1:0][HOSTS-1:0]                entry_holders;
  logic [ENTRIES-1:0][7:0][LOCK_COUNT_BITS-1:0] entry_count;

  // head, tail and pointer are one-hot
  logic [ENTRIES-1:0]                           head;
  logic [ENTRIES-1:0]                           tail;
  logic [HOSTS-1:0]                             pointer;
  logic [HOSTS-1:0]                             grant_q;
  logic [HOSTS-1:0]                             grant_qq;

  // ==========================================================================
  // Entry flags from flops only
  // ==========================================================================
  logic [ENTRIES-1:0][7:0]                      entry_saturated;
  logic                                         table_full;
  logic                                         head_live;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int child = 0; child < 8; child++) begin
        entry_saturated[entry][child] = &entry_count[entry][child];
      end
    end
  end

  assign table_full = |(tail & entry_valid);
  assign head_live  = |(head & entry_valid);

  // ==========================================================================
  // Round-robin pick
  // ==========================================================================
  // The pick does not wait for the compare. A picked request that cannot be
  // taken still moves the pointer, so a waiting slice never holds up others.
  logic [HOSTS-1:0]                             eligible;
  logic [HOSTS-1:0]                             pick;

  assign eligible = req_valid & ~grant_q & ~grant_qq;

  always_comb begin
    for (int slice = 0; slice < HOSTS; slice++) begin
      logic blocked;
      blocked = 1'b0;
      // the slice distance places below comes first when the pointer sits
      // at or below that slice
      for (int distance = 1; distance < HOSTS; distance++) begin
        logic ahead;
        ahead = 1'b0;
        for (int start = distance; start < HOSTS; start++) begin
          ahead = ahead | pointer[(slice - start + HOSTS) % HOSTS];
        end
        blocked = blocked | (eligible[(slice - distance + HOSTS) % HOSTS] & ahead);
      end
      pick[slice] = eligible[slice] & ~blocked;
    end
  end

  // ==========================================================================
  // Compare every slice against every entry
  // ==========================================================================
  logic [HOSTS-1:0][7:0]                        child_select;
  logic [HOSTS-1:0][ENTRIES-1:0]                node_hit;
  logic [HOSTS-1:0][ENTRIES-1:0]                open_hit;
  logic [HOSTS-1:0][ENTRIES-1:0]                merge_hit;
  logic [HOSTS-1:0]                             merge_ok;
  logic [HOSTS-1:0]                             allocate_ok;

  always_comb begin
    for (int slice = 0; slice < HOSTS; slice++) begin
      child_select[slice] = 8'b1 << req_child[slice];
      for (int entry = 0; entry < ENTRIES; entry++) begin
        node_hit[slice][entry]  = entry_valid[entry] & (entry_node[entry] == req_node[slice]);
        open_hit[slice][entry]  = entry_open[entry] & (entry_node[entry] == req_node[slice]);
        // The re-key change adds one more input to this AND, taken from the
        // holder mask and a flop, so it stays off the critical path.
        merge_hit[slice][entry] = open_hit[slice][entry] & ~|(entry_saturated[entry] & child_select[slice]);
      end
      merge_ok[slice]    = req_increment[slice] & |merge_hit[slice];
      allocate_ok[slice] = ~table_full & (req_increment[slice] ? ~|open_hit[slice] : ~|node_hit[slice]);
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================
  logic [HOSTS-1:0]                             take;
  logic                                         allocate;
  logic [ENTRIES-1:0]                           entry_merge;
  logic [ENTRIES-1:0]                           entry_allocate;
  logic                                         picked_increment;
  logic [L5_NODE_BITS-1:0]                      picked_node;
  logic [7:0]                                   picked_child;

  assign take     = pick & (merge_ok | allocate_ok);
  assign allocate = |(pick & allocate_ok);

  always_comb begin
    entry_merge      = '0;
    picked_increment = 1'b0;
    picked_node      = '0;
    picked_child     = '0;
    for (int slice = 0; slice < HOSTS; slice++) begin
      entry_merge      = entry_merge | ({ENTRIES{pick[slice] & req_increment[slice]}} & merge_hit[slice]);
      picked_increment = picked_increment | (pick[slice] & req_increment[slice]);
      picked_node      = picked_node | ({L5_NODE_BITS{pick[slice]}} & req_node[slice]);
      picked_child     = picked_child | ({8{pick[slice]}} & child_select[slice]);
    end
  end

  assign entry_allocate = {ENTRIES{allocate}} & tail;

  // ==========================================================================
  // Entry update
  // ==========================================================================
  logic [ENTRIES-1:0]                           entry_close;
  logic [ENTRIES-1:0]                           entry_free;

  assign entry_close = {ENTRIES{close}} & head;
  assign entry_free  = {ENTRIES{free}} & head;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!reset_n) begin
        entry_valid[entry] <= 1'b0;
        entry_open[entry]  <= 1'b0;
      end
      else if (entry_allocate[entry]) begin
        entry_valid[entry]     <= 1'b1;
        entry_increment[entry] <= picked_increment;
        entry_open[entry]      <= picked_increment;
        entry_node[entry]      <= picked_node;
        entry_holders[entry]   <= pick;
        for (int child = 0; child < 8; child++) begin
          entry_count[entry][child] <= {{(LOCK_COUNT_BITS-1){1'b0}}, picked_child[child]};
        end
      end
      else begin
        if (entry_merge[entry]) begin
          entry_holders[entry] <= entry_holders[entry] | pick;
          for (int child = 0; child < 8; child++) begin
            if (picked_child[child]) begin
              entry_count[entry][child] <= entry_count[entry][child] + 1'b1;
            end
          end
        end
        if (entry_close[entry] | entry_free[entry]) begin
          entry_open[entry] <= 1'b0;
        end
        if (entry_free[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Ring and arbitration state
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head     <= {{(ENTRIES-1){1'b0}}, 1'b1};
      tail     <= {{(ENTRIES-1){1'b0}}, 1'b1};
      pointer  <= {{(HOSTS-1){1'b0}}, 1'b1};
      grant_q  <= '0;
      grant_qq <= '0;
    end
    else begin
      if (free & head_live) begin
        head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
      end
      if (allocate) begin
        tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
      end
      if (|pick) begin
        pointer <= {pick[HOSTS-2:0], pick[HOSTS-1]};
      end
      grant_q  <= take;
      grant_qq <= grant_q;
    end
  end

  // ==========================================================================
  // Head outputs
  // ==========================================================================
  logic [ENTRIES-1:0] head_select;

  assign head_select = head & entry_valid;

  always_comb begin
    head_increment = 1'b0;
    head_open      = 1'b0;
    head_node      = '0;
    head_count     = '0;
    head_holders   = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head_increment = head_increment | (head_select[entry] & entry_increment[entry]);
      head_open      = head_open | (head_select[entry] & entry_open[entry]);
      head_node      = head_node | ({L5_NODE_BITS{head_select[entry]}} & entry_node[entry]);
      head_count     = head_count | ({8*LOCK_COUNT_BITS{head_select[entry]}} & entry_count[entry]);
      head_holders   = head_holders | ({HOSTS{head_select[entry]}} & entry_holders[entry]);
    end
  end

  assign head_valid = head_live;
  assign grant      = grant_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // A request is conflict-free in a cycle when the table, as it stood at the
  // end of the previous cycle, would take it if it were picked. One that stays
  // conflict-free from its first eligible cycle must be granted within four.
  logic [HOSTS-1:0]                             bound_eligible_q;
  logic [HOSTS-1:0][1:0]                        bound_age_q;
  logic [HOSTS-1:0]                             bound_clear_q;
  logic [HOSTS-1:0]                             bound_due_q;
  logic [HOSTS-1:0]                             bound_first;
  logic [HOSTS-1:0][1:0]                        bound_age;
  logic [HOSTS-1:0]                             bound_clear;

  always_comb begin
    for (int slice = 0; slice < HOSTS; slice++) begin
      bound_first[slice] = eligible[slice] & ~bound_eligible_q[slice];
      bound_age[slice]   = bound_first[slice] ? 2'd0 : bound_age_q[slice];
      bound_clear[slice] = (merge_ok[slice] | allocate_ok[slice]) & (bound_first[slice] | bound_clear_q[slice]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bound_eligible_q <= '0;
      bound_age_q      <= '0;
      bound_clear_q    <= '0;
      bound_due_q      <= '0;
    end
    else begin
      bound_eligible_q <= eligible;
      for (int slice = 0; slice < HOSTS; slice++) begin
        bound_age_q[slice]   <= (bound_age[slice] == 2'd3) ? 2'd3 : bound_age[slice] + 2'd1;
        bound_clear_q[slice] <= bound_clear[slice];
        bound_due_q[slice]   <= eligible[slice] & bound_clear[slice] & (bound_age[slice] == 2'd3);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int slice = 0; slice < HOSTS; slice++) begin
        assert (!bound_due_q[slice] || grant[slice]);
      end
      assert ((grant & (grant - 1'b1)) == '0);
      assert (pointer != '0 && (pointer & (pointer - 1'b1)) == '0);
      assert (head != '0 && (head & (head - 1'b1)) == '0);
      assert (tail != '0 && (tail & (tail - 1'b1)) == '0);
      assert ((entry_open & ~(entry_valid & entry_increment)) == '0);
      for (int first = 0; first < ENTRIES; first++) begin
        for (int second = first + 1; second < ENTRIES; second++) begin
          assert (!(entry_open[first] && entry_open[second] && entry_node[first] == entry_node[second]));
        end
      end
    end
  end

endmodule
