// ----------------------------------------------------------------------------
// shared_walker.sv : lock entry retirement and shared-level walks
// ----------------------------------------------------------------------------

module shared_walker
  import ite_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  // lock table head
  input  logic                              head_valid,
  input  logic                              head_increment,
  input  logic [L5_NODE_BITS-1:0]           head_node,
  input  logic [7:0][LOCK_COUNT_BITS-1:0]   head_count,
  output logic                              close,
  output logic                              free,

  // node cache
  input  logic                              cache_ready,
  output logic                              lookup_valid,
  output logic [2:0]                        lookup_level,
  output logic [8:0]                        lookup_number,
  input  logic                              result_valid,
  input  logic                              result_hit,
  input  logic                              result_way,
  input  logic [511:0]                      result_line,
  input  logic [1:0]                        result_way_valid,
  input  logic [1:0]                        result_way_dirty,
  input  logic [1:0][2:0]                   result_way_level,
  input  logic [1:0][8:0]                   result_way_number,
  input  logic                              result_lru_way,
  output logic                              write_valid,
  output logic                              write_way,
  output logic [2:0]                        write_level,
  output logic [8:0]                        write_number,
  output logic                              write_tag_valid,
  output logic                              write_dirty,
  output logic                              write_line_enable,
  output logic [511:0]                      write_line,

  // root
  output logic [2:0]                        root_read_index,
  input  logic [COUNTER_BITS-1:0]           root_read_counter,
  output logic                              root_write_valid,
  output logic [2:0]                        root_write_index,
  output logic [COUNTER_BITS-1:0]           root_write_counter,

  // MAC unit
  output logic                              mac_in_valid,
  input  logic                              mac_in_ready,
  output logic [63:0]                       mac_in_word,
  output logic                              mac_in_first,
  output logic                              mac_in_last,
  input  logic                              mac_out_valid,
  input  logic [63:0]                       mac_out_hash,

  // memory
  output logic                              mem_req_valid,
  input  logic                              mem_req_ready,
  output logic [63:0]                       mem_req_header,
  output logic [255:0]                      mem_req_data,
  input  logic                              mem_rsp_valid,
  input  logic [63:0]                       mem_rsp_header,
  input  logic [255:0]                      mem_rsp_data,

  // crypto
  output logic                              crypto_req_valid,
  input  logic                              crypto_req_ready,
  output logic [COUNTER_BITS-1:0]           crypto_req_counter,
  output logic [31:0]                       crypto_req_address,
  input  logic                              crypto_rsp_valid,
  input  logic [63:0]                       crypto_rsp_pad,

  // completions, one payload with a valid for each slice
  output logic [HOSTS-1:0]                  done_valid,
  output logic [L5_NODE_BITS-1:0]           done_node,
  output logic [2:0]                        done_child,
  output logic [COUNTER_BITS-1:0]           done_counter,
  output logic [LOCK_COUNT_BITS-1:0]        done_count
);

  localparam int WRITE_SLOTS = 8;
  localparam logic [4:0] READ_ID = 5'd16;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic [COUNTER_BITS-1:0] counter_of(input logic [511:0] line,
                                                          input logic [2:0] index);
    return line[56*index+:56];
  endfunction

  // number of the ancestor at level "to" of a node at level "from"
  function automatic logic [8:0] ancestor_of(input logic [8:0] number, input logic [2:0] from,
                                             input logic [2:0] to);
    return number >> (3 * (to - from));
  endfunction

  function automatic logic [31:0] address_of(input logic [2:0] level, input logic [8:0] number);
    return {1'b0, level, 19'd0, number};
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================
  typedef enum logic [5:0] {
    S_CLEAR,
    S_IDLE,
    S_CLOSE,
    S_LATCH,
    S_L5_LOOK,
    S_L5_WAIT,
    S_L6_LOOK,
    S_L6_WAIT,
    S_L7_LOOK,
    S_L7_WAIT,
    S_INSTALL_CHECK,
    S_INSTALL,
    S_FETCH,
    S_FETCH_HOLD,
    S_FETCH_READ,
    S_PAD,
    S_OPERANDS,
    S_MAC,
    S_HASH,
    S_WRITE,
    S_WRITE_BEAT0,
    S_WRITE_BEAT1,
    S_EVICT,
    S_EVICT_L6_WAIT,
    S_EVICT_L7_LOOK,
    S_EVICT_L7_WAIT,
    S_EVICT_ROOT_READ,
    S_EVICT_ROOT_SUM,
    S_EVICT_ROOT_WRITE,
    S_EVICT_TOP_READ,
    S_EVICT_TOP_SUM,
    S_EVICT_TOP_WRITE,
    S_EVICT_TOP_STORE,
    S_EVICT_DESCEND,
    S_EVICT_CHILD_READ,
    S_EVICT_CHILD_SUM,
    S_EVICT_CHILD_WRITE,
    S_EVICT_NEXT,
    S_EVICT_VICTIM_LOOK,
    S_EVICT_VICTIM_WAIT,
    S_EVICT_DROP,
    S_APPLY_READ,
    S_APPLY_SUM,
    S_APPLY_WRITE,
    S_APPLY_STORE,
    S_FREE,
    S_DONE
  } state_t;

  state_t state;

  // entry being retired
  logic [8:0]                       node5;
  logic [8:0]                       node6;
  logic [8:0]                       node7;
  logic                             entry_increment;
  logic [7:0][LOCK_COUNT_BITS-1:0]  entry_count;
  logic                             fault;

  // line buffer and the node in it
  logic [511:0]                     line;
  logic [2:0]                       line_level;
  logic [8:0]                       line_number;
  logic                             line_way;
  logic [2:0]                       index;
  logic [COUNTER_BITS-1:0]          old_counter;
  logic [COUNTER_BITS-1:0]          new_counter;
  logic [COUNTER_BITS-1:0]          pad_counter;
  logic                             writing;
  logic                             evicting;

  // install target and its victim way
  logic [2:0]                       target_level;
  logic [8:0]                       target_number;
  logic                             victim_way;
  logic                             victim_valid;
  logic                             victim_dirty;
  logic [2:0]                       victim_level;
  logic [8:0]                       victim_number;

  // eviction walk
  logic [2:0]                       evict_level;
  logic [8:0]                       evict_number;
  logic                             evict_way;
  logic [2:0]                       evict_current;
  logic [COUNTER_BITS-1:0]          evict_old;
  logic [COUNTER_BITS-1:0]          evict_new;

  // memory and pad
  logic                             beat;
  logic [1:0]                       beats;
  logic                             pad_have;
  logic [63:0]                      pad;

  // write-back slots
  logic [WRITE_SLOTS-1:0]           slot_valid;
  logic [WRITE_SLOTS-1:0][11:0]     slot_node;
  logic [2:0]                       slot_index;
  logic [2:0]                       free_slot;
  logic                             slot_free;
  logic                             slot_hit;

  // ==========================================================================
  // Victim choice
  // ==========================================================================
  // Only the nodes of the walk in progress are pinned. A path pins at most one
  // node of any set it installs into, so a way is always left.
  logic [1:0] pinned;
  logic       choose_way;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      pinned[way] = result_way_valid[way]
                 && ((result_way_level[way] == 3'd5 && result_way_number[way] == node5)
                  || (result_way_level[way] == 3'd6 && result_way_number[way] == node6)
                  || (result_way_level[way] == 3'd7 && result_way_number[way] == node7));
    end
    if (!result_way_valid[0]) begin
      choose_way = 1'b0;
    end
    else if (!result_way_valid[1]) begin
      choose_way = 1'b1;
    end
    else if (pinned[0]) begin
      choose_way = 1'b1;
    end
    else if (pinned[1]) begin
      choose_way = 1'b0;
    end
    else begin
      choose_way = result_lru_way;
    end
  end

  // ==========================================================================
  // Write-back slots
  // ==========================================================================
  always_comb begin
    slot_free = 1'b0;
    free_slot = '0;
    slot_hit  = 1'b0;
    for (int slot = WRITE_SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        slot_free = 1'b1;
        free_slot = 3'(slot);
      end
      if (slot_valid[slot] && slot_node[slot] == {line_level, line_number}) begin
        slot_hit = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Lookups and cache writes
  // ==========================================================================
  always_comb begin
    lookup_valid  = 1'b0;
    lookup_level  = 3'd5;
    lookup_number = node5;
    case (state)
      S_L5_LOOK: begin
        lookup_valid = 1'b1;
      end
      S_L6_LOOK: begin
        lookup_valid  = 1'b1;
        lookup_level  = 3'd6;
        lookup_number = node6;
      end
      S_L7_LOOK: begin
        lookup_valid  = 1'b1;
        lookup_level  = 3'd7;
        lookup_number = node7;
      end
      S_EVICT: begin
        lookup_valid  = evict_level != 3'd7;
        lookup_level  = evict_level + 3'd1;
        lookup_number = ancestor_of(evict_number, evict_level, evict_level + 3'd1);
      end
      S_EVICT_L7_LOOK: begin
        lookup_valid  = 1'b1;
        lookup_level  = 3'd7;
        lookup_number = ancestor_of(evict_number, evict_level, 3'd7);
      end
      S_EVICT_VICTIM_LOOK: begin
        lookup_valid  = 1'b1;
        lookup_level  = evict_level;
        lookup_number = evict_number;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    write_valid       = 1'b0;
    write_way         = line_way;
    write_level       = line_level;
    write_number      = line_number;
    write_tag_valid   = 1'b1;
    write_dirty       = 1'b1;
    write_line_enable = 1'b1;
    write_line        = line;
    case (state)
      S_INSTALL: begin
        write_valid = 1'b1;
        write_way   = victim_way;
        write_dirty = 1'b0;
      end
      S_EVICT_TOP_STORE,
      S_APPLY_STORE: begin
        write_valid = 1'b1;
      end
      S_EVICT_DROP: begin
        write_valid       = 1'b1;
        write_way         = evict_way;
        write_level       = evict_level;
        write_number      = evict_number;
        write_tag_valid   = 1'b0;
        write_dirty       = 1'b0;
        write_line_enable = 1'b0;
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Root, lock table and MAC
  // ==========================================================================
  assign root_read_index    = state == S_L7_WAIT ? node7[2:0]
                            : ancestor_of(evict_number, evict_level, 3'd7)[2:0];
  assign root_write_valid   = state == S_EVICT_ROOT_WRITE;
  assign root_write_index   = ancestor_of(evict_number, evict_level, 3'd7)[2:0];
  assign root_write_counter = evict_new;

  assign close = state == S_CLOSE;
  assign free  = state == S_FREE;

  // request payloads stay stable while their valid is high
  assign mem_req_header     = {22'd0, address_of(line_level, line_number), 3'd0,
                               writing ? {2'b00, slot_index} : READ_ID, beat, writing};
  assign mem_req_data       = beat ? line[511:256] : line[255:0];
  assign crypto_req_counter = pad_counter;
  assign crypto_req_address = address_of(line_level, line_number);

  assign mac_in_valid = state == S_MAC;
  assign mac_in_word  = {8'd0, counter_of(line, index)};
  assign mac_in_first = index == 3'd0;
  assign mac_in_last  = index == 3'd7;

  // ==========================================================================
  // Counter adder
  // ==========================================================================
  // Its operands are loaded with the counter that is read, so the add runs
  // from flops to flops in the next cycle.
  logic [COUNTER_BITS-1:0]       sum_value;
  logic [LOCK_COUNT_BITS-1:0]    sum_addend;
  logic [COUNTER_BITS-1:0]       sum;

  counter_add u_counter_add (
    .value  (sum_value),
    .addend (sum_addend),
    .sum    (sum)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic [2:0] evict_child;

  // child index, within the node at evict_current, of the path below it
  assign evict_child = ancestor_of(evict_number, evict_level, evict_current - 3'd1)[2:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state            <= S_CLEAR;
      mem_req_valid    <= 1'b0;
      crypto_req_valid <= 1'b0;
      done_valid       <= '0;
      slot_valid       <= '0;
      pad_have         <= 1'b0;
      beats            <= '0;
      fault            <= 1'b0;
      writing          <= 1'b0;
      evicting         <= 1'b0;
      node5            <= '0;
      node6            <= '0;
      node7            <= '0;
    end
    else begin
      done_valid <= '0;

      case (state)
        S_CLEAR: begin
          if (cache_ready) begin
            state <= S_IDLE;
          end
        end

        // ---------------------------------------------------------------
        // Retire the oldest entry
        // ---------------------------------------------------------------
        S_IDLE: begin
          if (head_valid) begin
            state <= S_CLOSE;
          end
        end

        S_CLOSE: begin
          state <= S_LATCH;
        end

        // counts are final one cycle after the close
        S_LATCH: begin
          node5           <= head_node;
          node6           <= ancestor_of(head_node, 3'd5, 3'd6);
          node7           <= ancestor_of(head_node, 3'd5, 3'd7);
          entry_increment <= head_increment;
          entry_count     <= head_count;
          fault           <= 1'b0;
          state           <= S_L5_LOOK;
        end

        // ---------------------------------------------------------------
        // Bring the L5 node in, one level per pass
        // ---------------------------------------------------------------
        S_L5_LOOK: begin
          state <= S_L5_WAIT;
        end

        S_L5_WAIT: begin
          if (result_valid) begin
            line        <= result_line;
            line_way    <= result_way;
            line_level  <= 3'd5;
            line_number <= node5;
            if (result_hit) begin
              index <= '0;
              state <= entry_increment ? S_APPLY_READ : S_FREE;
            end
            else begin
              target_level  <= 3'd5;
              target_number <= node5;
              state         <= S_L6_LOOK;
            end
          end
        end

        S_L6_LOOK: begin
          state <= S_L6_WAIT;
        end

        S_L6_WAIT: begin
          if (result_valid) begin
            if (result_hit) begin
              pad_counter <= counter_of(result_line, node5[2:0]);
              state       <= S_INSTALL_CHECK;
            end
            else begin
              target_level  <= 3'd6;
              target_number <= node6;
              state         <= S_L7_LOOK;
            end
          end
        end

        S_L7_LOOK: begin
          state <= S_L7_WAIT;
        end

        S_L7_WAIT: begin
          if (result_valid) begin
            if (result_hit) begin
              pad_counter <= counter_of(result_line, node6[2:0]);
            end
            else begin
              target_level  <= 3'd7;
              target_number <= node7;
              pad_counter   <= root_read_counter;
            end
            state <= S_INSTALL_CHECK;
          end
        end

        // a dirty victim is written back first, then the pass starts again
        S_INSTALL_CHECK: begin
          if (victim_valid && victim_dirty) begin
            evict_level  <= victim_level;
            evict_number <= victim_number;
            evict_way    <= victim_way;
            evicting     <= 1'b1;
            state        <= S_EVICT;
          end
          else begin
            line_level  <= target_level;
            line_number <= target_number;
            writing     <= 1'b0;
            state       <= S_FETCH;
          end
        end

        S_INSTALL: begin
          state <= S_L5_LOOK;
        end

        // ---------------------------------------------------------------
        // Fetch and verify the node in line_level, line_number
        // ---------------------------------------------------------------
        // A zero parent counter means the node was never written.
        S_FETCH: begin
          if (pad_counter == '0) begin
            line  <= '0;
            state <= evicting ? S_EVICT_CHILD_READ : S_INSTALL;
          end
          else begin
            state <= S_FETCH_HOLD;
          end
        end

        // the read waits for a write of the same node still in flight
        S_FETCH_HOLD: begin
          if (!slot_hit) begin
            mem_req_valid <= 1'b1;
            beat          <= 1'b0;
            beats         <= '0;
            state         <= S_FETCH_READ;
          end
        end

        S_FETCH_READ: begin
          if (mem_req_ready) begin
            mem_req_valid <= 1'b0;
            state         <= S_PAD;
          end
        end

        // ---------------------------------------------------------------
        // Pad and MAC, shared by fetches and writes
        // ---------------------------------------------------------------
        S_PAD: begin
          if (!crypto_req_valid) begin
            crypto_req_valid <= 1'b1;
            pad_have         <= 1'b0;
          end
          else if (crypto_req_ready) begin
            crypto_req_valid <= 1'b0;
            state            <= S_OPERANDS;
          end
        end

        S_OPERANDS: begin
          if (pad_have && (writing || beats == 2'd2)) begin
            index <= '0;
            state <= S_MAC;
          end
        end

        S_MAC: begin
          if (mac_in_ready) begin
            index <= index + 3'd1;
            if (index == 3'd7) begin
              state <= S_HASH;
            end
          end
        end

        S_HASH: begin
          if (mac_out_valid) begin
            if (writing) begin
              line[511:448]  <= mac_out_hash ^ pad;
              state          <= S_WRITE_BEAT0;
            end
            else if ((mac_out_hash ^ pad) == line[511:448]) begin
              state <= evicting ? S_EVICT_CHILD_READ : S_INSTALL;
            end
            else if (evicting) begin
              state <= S_EVICT_DROP;
            end
            else begin
              fault <= 1'b1;
              state <= S_FREE;
            end
          end
        end

        // ---------------------------------------------------------------
        // Write the node in the line buffer under pad_counter
        // ---------------------------------------------------------------
        S_WRITE: begin
          if (slot_free) begin
            slot_index             <= free_slot;
            slot_valid[free_slot]  <= 1'b1;
            slot_node[free_slot]   <= {line_level, line_number};
            writing                <= 1'b1;
            state                  <= S_PAD;
          end
        end

        S_WRITE_BEAT0: begin
          if (!mem_req_valid) begin
            mem_req_valid <= 1'b1;
            beat          <= 1'b0;
          end
          else if (mem_req_ready) begin
            beat  <= 1'b1;
            state <= S_WRITE_BEAT1;
          end
        end

        S_WRITE_BEAT1: begin
          if (mem_req_ready) begin
            mem_req_valid <= 1'b0;
            writing       <= 1'b0;
            state         <= line_level == evict_level ? S_EVICT_DROP : S_EVICT_NEXT;
          end
        end

        // ---------------------------------------------------------------
        // Evict a dirty node: raise the counters on its path up to the
        // lowest cached ancestor or the root, and write each node below
        // ---------------------------------------------------------------
        S_EVICT: begin
          state <= evict_level == 3'd7 ? S_EVICT_ROOT_READ
                 : evict_level == 3'd6 ? S_EVICT_L7_WAIT
                 : S_EVICT_L6_WAIT;
        end

        S_EVICT_L6_WAIT: begin
          if (result_valid) begin
            if (result_hit) begin
              line          <= result_line;
              line_way      <= result_way;
              line_level    <= 3'd6;
              line_number   <= ancestor_of(evict_number, evict_level, 3'd6);
              evict_current <= 3'd6;
              state         <= S_EVICT_TOP_READ;
            end
            else begin
              state <= S_EVICT_L7_LOOK;
            end
          end
        end

        S_EVICT_L7_LOOK: begin
          state <= S_EVICT_L7_WAIT;
        end

        S_EVICT_L7_WAIT: begin
          if (result_valid) begin
            if (result_hit) begin
              line          <= result_line;
              line_way      <= result_way;
              line_level    <= 3'd7;
              line_number   <= ancestor_of(evict_number, evict_level, 3'd7);
              evict_current <= 3'd7;
              state         <= S_EVICT_TOP_READ;
            end
            else begin
              state <= S_EVICT_ROOT_READ;
            end
          end
        end

        S_EVICT_ROOT_READ: begin
          evict_old  <= root_read_counter;
          sum_value  <= root_read_counter;
          sum_addend <= LOCK_COUNT_BITS'(1);
          state      <= S_EVICT_ROOT_SUM;
        end

        S_EVICT_ROOT_SUM: begin
          evict_new <= sum;
          state     <= S_EVICT_ROOT_WRITE;
        end

        S_EVICT_ROOT_WRITE: begin
          evict_current <= 3'd7;
          state         <= S_EVICT_DESCEND;
        end

        S_EVICT_TOP_READ: begin
          index      <= evict_child;
          evict_old  <= counter_of(line, evict_child);
          sum_value  <= counter_of(line, evict_child);
          sum_addend <= LOCK_COUNT_BITS'(1);
          state      <= S_EVICT_TOP_SUM;
        end

        S_EVICT_TOP_SUM: begin
          evict_new   <= sum;
          new_counter <= sum;
          state       <= S_EVICT_TOP_WRITE;
        end

        S_EVICT_TOP_WRITE: begin
          for (int slot = 0; slot < 8; slot++) begin
            if (index == 3'(slot)) begin
              line[56*slot+:56] <= new_counter;
            end
          end
          state              <= S_EVICT_TOP_STORE;
        end

        S_EVICT_TOP_STORE: begin
          evict_current <= evict_current - 3'd1;
          state         <= S_EVICT_DESCEND;
        end

        // evict_old and evict_new are the counters of the node at
        // evict_current in its parent
        S_EVICT_DESCEND: begin
          pad_counter <= evict_old;
          line_level  <= evict_current;
          line_number <= ancestor_of(evict_number, evict_level, evict_current);
          if (evict_current == evict_level) begin
            state <= S_EVICT_VICTIM_LOOK;
          end
          else begin
            writing <= 1'b0;
            state   <= S_FETCH;
          end
        end

        S_EVICT_CHILD_READ: begin
          index       <= evict_child;
          old_counter <= counter_of(line, evict_child);
          sum_value   <= counter_of(line, evict_child);
          sum_addend  <= LOCK_COUNT_BITS'(1);
          state       <= S_EVICT_CHILD_SUM;
        end

        S_EVICT_CHILD_SUM: begin
          new_counter <= sum;
          state       <= S_EVICT_CHILD_WRITE;
        end

        S_EVICT_CHILD_WRITE: begin
          for (int slot = 0; slot < 8; slot++) begin
            if (index == 3'(slot)) begin
              line[56*slot+:56] <= new_counter;
            end
          end
          pad_counter        <= evict_new;
          state              <= S_WRITE;
        end

        S_EVICT_NEXT: begin
          evict_old     <= old_counter;
          evict_new     <= new_counter;
          evict_current <= evict_current - 3'd1;
          state         <= S_EVICT_DESCEND;
        end

        S_EVICT_VICTIM_LOOK: begin
          state <= S_EVICT_VICTIM_WAIT;
        end

        S_EVICT_VICTIM_WAIT: begin
          if (result_valid) begin
            line        <= result_line;
            pad_counter <= evict_new;
            state       <= S_WRITE;
          end
        end

        // the victim leaves the cache, written or, after a failed check on
        // its path, dropped
        S_EVICT_DROP: begin
          evicting <= 1'b0;
          state    <= S_L5_LOOK;
        end

        // ---------------------------------------------------------------
        // Add the counts to the L5 node
        // ---------------------------------------------------------------
        S_APPLY_READ: begin
          sum_value  <= counter_of(line, index);
          sum_addend <= entry_count[index];
          state      <= S_APPLY_SUM;
        end

        S_APPLY_SUM: begin
          new_counter <= sum;
          state       <= S_APPLY_WRITE;
        end

        S_APPLY_WRITE: begin
          for (int slot = 0; slot < 8; slot++) begin
            if (index == 3'(slot)) begin
              line[56*slot+:56] <= new_counter;
            end
          end
          index              <= index + 3'd1;
          state              <= index == 3'd7 ? S_APPLY_STORE : S_APPLY_READ;
        end

        S_APPLY_STORE: begin
          state <= S_FREE;
        end

        S_FREE: begin
          index <= '0;
          state <= S_DONE;
        end

        // ---------------------------------------------------------------
        // Completions, one a cycle
        // ---------------------------------------------------------------
        // A failed check gives counter 0 with a nonzero count, which a
        // normal completion never carries.
        S_DONE: begin
          if (entry_count[index] != '0) begin
            done_valid[index[1:0]] <= 1'b1;
            done_node              <= node5;
            done_child             <= index;
            done_counter           <= fault ? '0 : counter_of(line, index);
            done_count             <= !entry_increment ? (fault ? '1 : '0) : entry_count[index];
          end
          index <= index + 3'd1;
          if (index == 3'd7) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // memory responses
      if (mem_rsp_valid) begin
        if (mem_rsp_header[MEM_WRITE_BIT]) begin
          slot_valid[mem_rsp_header[4:2]] <= 1'b0;
        end
        else if (mem_rsp_header[MEM_BEAT_BIT]) begin
          line[511:256] <= mem_rsp_data;
          beats         <= beats + 2'd1;
        end
        else begin
          line[255:0] <= mem_rsp_data;
          beats       <= beats + 2'd1;
        end
      end

      // pads
      if (crypto_rsp_valid) begin
        pad      <= crypto_rsp_pad;
        pad_have <= 1'b1;
      end
    end
  end

  // victim of the last level that missed
  always_ff @(posedge clk) begin
    if (result_valid && !result_hit
        && (state == S_L5_WAIT || state == S_L6_WAIT || state == S_L7_WAIT)) begin
      victim_way    <= choose_way;
      victim_valid  <= result_way_valid[choose_way];
      victim_dirty  <= result_way_dirty[choose_way];
      victim_level  <= result_way_level[choose_way];
      victim_number <= result_way_number[choose_way];
    end
  end

endmodule
