// ----------------------------------------------------------------------------
// slice_walker.sv : slice lookups, tree walks, evictions and port requests
// ----------------------------------------------------------------------------
module slice_walker
  import ite_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [1:0]       cfg_host,

  // lookup hand-off
  input  logic             lookup_valid,
  input  logic [1:0]       lookup_index,
  input  logic [26:0]      lookup_address,
  input  logic             lookup_update,
  input  logic [3:0]       entry_full,
  output logic             report_valid,
  output logic [55:0]      report_counter,
  output logic [1:0]       report_status,
  output logic             report_pad,

  // pads for entries
  output logic             entry_pad_valid,
  output logic [1:0]       entry_pad_index,
  output logic [63:0]      entry_pad,

  // cache
  input  logic             cache_ready,
  output logic             tag_read,
  output logic             tag_write,
  output logic [5:0]       tag_set,
  output logic [1:0]       tag_way,
  output logic [27:0]      tag_write_word,
  input  logic [3:0][27:0] tag_read_words,
  output logic             data_read,
  output logic             data_write,
  output logic [5:0]       data_set,
  output logic [1:0]       data_way,
  output logic             plru_touch,
  output logic [5:0]       plru_set,
  output logic [1:0]       plru_way,
  output logic [3:0]       choose_mask,
  input  logic [1:0]       chosen_way,

  // line register
  output logic             load_sram,
  output logic             insert_counter,
  output logic             insert_all,
  output logic             insert_mac,
  output logic [63:0]      mac_value,
  output logic [2:0]       counter_index,
  output logic             extract,
  output logic             increment,
  output logic             load_counter,
  output logic [55:0]      counter_value,
  input  logic [55:0]      counter,
  input  logic [55:0]      selected_counter,
  input  logic [511:0]     line,

  // node line MAC
  output logic             line_mac_request,
  input  logic             line_mac_accept,
  input  logic             line_hash_valid,
  input  logic [63:0]      line_hash,

  // memory channel
  output logic             mem_req_valid,
  input  logic             mem_req_ready,
  output logic [63:0]      mem_req_header,
  output logic [255:0]     mem_req_data,
  input  logic             mem_rsp_valid,
  input  logic             mem_rsp_write,
  input  logic [1:0]       mem_rsp_index,

  // crypto channel
  output logic             crypto_req_valid,
  input  logic             crypto_req_ready,
  output logic [55:0]      crypto_req_counter,
  output logic [31:0]      crypto_req_address,
  input  logic             crypto_rsp_valid,
  input  logic [63:0]      crypto_rsp_pad,

  // lock table
  output logic             lock_req_valid,
  output logic             lock_req_increment,
  output logic [8:0]       lock_req_node,
  output logic [2:0]       lock_req_child,
  input  logic             lock_grant,
  input  logic             lock_done_valid,
  input  logic [8:0]       lock_done_node,
  input  logic [2:0]       lock_done_child,
  input  logic [55:0]      lock_done_counter,
  input  logic             lock_done_fault
);

  // ==========================================================================
  // Tree geometry
  // ==========================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  localparam logic [2:0] WALKER_DEST = 3'b100;
  localparam logic [4:0] READ_ID     = 5'b10000;

  // tag word fields
  localparam int TAG_VALID = 24;
  localparam int TAG_DIRTY = 23;

  function automatic logic [23:0] node_of(input logic [26:0] address, input logic [2:0] level);
    case (level)
      3'd0:    return address[26:3];
      3'd1:    return {3'd0, address[26:6]};
      3'd2:    return {6'd0, address[26:9]};
      3'd3:    return {9'd0, address[26:12]};
      default: return {12'd0, address[26:15]};
    endcase
  endfunction

  function automatic logic [5:0] set_of(input logic [2:0] level, input logic [23:0] node);
    case (level)
      3'd0:    return {1'b0, node[4:0]};
      3'd1:    return {2'b10, node[3:0]};
      3'd2:    return {3'b110, node[2:0]};
      3'd3:    return {4'b1110, node[1:0]};
      default: return {4'b1111, node[3:2]};
    endcase
  endfunction

  function automatic logic [18:0] tag_of(input logic [2:0] level, input logic [23:0] node);
    case (level)
      3'd0:    return node[23:5];
      3'd1:    return {2'd0, node[20:4]};
      3'd2:    return {4'd0, node[17:3]};
      3'd3:    return {6'd0, node[14:2]};
      default: return {11'd0, node[11:4]};
    endcase
  endfunction

  function automatic logic [2:0] level_of_set(input logic [5:0] set);
    if (!set[5]) begin
      return 3'd0;
    end
    else if (!set[4]) begin
      return 3'd1;
    end
    else if (!set[3]) begin
      return 3'd2;
    end
    else if (!set[2]) begin
      return 3'd3;
    end
    return 3'd4;
  endfunction

  function automatic logic [23:0] node_from(input logic [5:0] set, input logic [18:0] tag,
                                             input logic [1:0] host);
    case (level_of_set(set))
      3'd0:    return {tag[18:0], set[4:0]};
      3'd1:    return {3'd0, tag[16:0], set[3:0]};
      3'd2:    return {6'd0, tag[14:0], set[2:0]};
      3'd3:    return {9'd0, tag[12:0], set[1:0]};
      default: return {12'd0, tag[7:0], set[1:0], host};
    endcase
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [30:0] node_address(input logic [2:0] level, input logic [23:0] node);
    return {level, 4'd0, node};
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================
  typedef enum logic [5:0] {
    S_INIT,
    S_IDLE,
    S_TAG_READ,
    S_TAG_CAPTURE,
    S_DATA_READ,
    S_DATA_CAPTURE,
    S_WALK_START,
    S_LOOKUP_EXTRACT,
    S_UPDATE_INCREMENT,
    S_UPDATE_INSERT,
    S_UPDATE_WRITE,
    S_REPORT,
    S_REPORT_PAD,
    S_PROBE,
    S_FILL_START,
    S_FILL_ROOM,
    S_FILL_PARENT,
    S_FILL_EXTRACT,
    S_FILL_DECIDE,
    S_FILL_WAIT,
    S_FILL_READ,
    S_FILL_PAD,
    S_FILL_BEATS,
    S_FILL_MAC,
    S_FILL_CHECK,
    S_INSTALL,
    S_INSTALL_PARENT,
    S_INSTALL_NEXT,
    S_FAULT,
    S_EVICT_CHECK,
    S_SCAN,
    S_SCAN_RESULT,
    S_EVICT_LEAF,
    S_EVICT_PARENT,
    S_EVICT_EXTRACT,
    S_EVICT_INCREMENT,
    S_EVICT_INSERT,
    S_EVICT_STORE,
    S_EVICT_READ,
    S_EVICT_PAD,
    S_EVICT_MAC,
    S_EVICT_BEAT0,
    S_EVICT_BEAT1,
    S_EVICT_INVALIDATE,
    S_EVICT_RESTART,
    S_LOCK_ISSUE,
    S_LOCK_GRANT,
    S_LOCK_DONE
  } state_t;

  state_t state;
  state_t return_state;

  // request in progress
  logic [26:0] address;
  logic        update;
  logic [1:0]  entry;

  // walk
  logic [2:0]  level;
  logic [1:0]  parent_way;
  logic [1:0]  target_way;
  logic [5:0]  fill_set;
  logic [23:0] level_node;
  logic [23:0] parent_node;
  logic [23:0] child_node;
  logic [2:0]  child_index;

  // tag lookup
  logic [5:0]        lookup_set;
  logic [18:0]       lookup_tag;
  logic [3:0][27:0]  words;
  logic              hit;
  logic [1:0]        hit_way;
  logic [27:0]       hit_word;
  logic [3:0]        match;
  logic [1:0]        match_way;

  // data address
  logic [5:0]  line_set;
  logic [1:0]  line_way;

  // eviction
  logic [5:0]  victim_set;
  logic [1:0]  victim_way;
  logic [27:0] victim_word;
  logic [5:0]  root_set;
  logic [1:0]  root_way;
  logic [2:0]  scan_child;
  logic [2:0]  victim_level;
  logic [23:0] victim_node;
  logic [23:0] scan_node;
  logic [23:0] victim_parent;

  // walker hash and pad
  logic [63:0] hash;
  logic        hash_valid;
  logic [63:0] node_pad;
  logic        node_pad_valid;
  logic        mismatch;
  logic [1:0]  beats;
  logic        mac_request;

  // ports
  logic        mem_free;
  logic        crypto_free;
  logic        pad_now;
  logic        wb_full;
  logic [1:0]  wb_index;
  logic        wb_hit;
  logic        wb_hit_q;
  logic        wb_allocate;
  logic [30:0] fetch_address;
  logic        done_match;
  logic [1:0]  wb_index_q;

  // The walk keeps its node number at the current level, so a step up or
  // down is a shift.
  assign parent_node   = level_node >> 3;
  assign child_index   = address[3*level +: 3];
  assign child_node    = {level_node[20:0], child_index};
  assign hit_word      = words[hit_way];
  assign victim_level  = level_of_set(victim_set);
  assign victim_node   = node_from(victim_set, victim_word[18:0], cfg_host);
  assign victim_parent = victim_node >> 3;
  assign scan_node     = {victim_node[20:0], scan_child};
  assign fetch_address = node_address(level, level_node);
  assign pad_now       = crypto_free && entry_full[entry];
  assign done_match    = lock_done_valid && lock_done_node == lock_req_node
                      && lock_done_child == lock_req_child;

  // tag compare
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      match[way] = tag_read_words[way][TAG_VALID] && tag_read_words[way][18:0] == lookup_tag;
    end
    match_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (match[way]) begin
        match_way = 2'(way);
      end
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state          <= S_INIT;
      return_state   <= S_IDLE;
      hash_valid     <= 1'b0;
      mac_request    <= 1'b0;
      beats          <= '0;
      lock_req_valid <= 1'b0;
    end
    else begin
      // walker hash
      if (line_hash_valid) begin
        hash_valid <= 1'b1;
      end
      if (line_mac_accept) begin
        mac_request <= 1'b0;
      end
      if (mem_rsp_valid && !mem_rsp_write) begin
        beats <= beats + 2'd1;
      end

      case (state)
        S_INIT: begin
          if (cache_ready) begin
            state <= S_IDLE;
          end
        end

        // ---------------------------------------------------------------
        // Lookup of a data line's counter
        // ---------------------------------------------------------------
        S_IDLE: begin
          if (lookup_valid) begin
            address      <= lookup_address;
            update       <= lookup_update;
            entry        <= lookup_index;
            lookup_set   <= set_of(3'd0, node_of(lookup_address, 3'd0));
            lookup_tag   <= tag_of(3'd0, node_of(lookup_address, 3'd0));
            return_state <= S_WALK_START;
            state        <= S_TAG_CAPTURE;
          end
        end

        S_TAG_READ: begin
          state <= S_TAG_CAPTURE;
        end

        // A lookup that hits reads its line at once instead of starting the
        // walk.
        S_TAG_CAPTURE: begin
          hit     <= |match;
          hit_way <= match_way;
          if (return_state == S_WALK_START && |match) begin
            line_set     <= lookup_set;
            line_way     <= match_way;
            return_state <= S_LOOKUP_EXTRACT;
            state        <= S_DATA_CAPTURE;
          end
          else begin
            state <= return_state;
          end
        end

        S_DATA_READ: begin
          state <= S_DATA_CAPTURE;
        end

        S_DATA_CAPTURE: begin
          state <= return_state;
        end

        S_WALK_START: begin
          level        <= 3'd1;
          level_node   <= node_of(address, 3'd1);
          lookup_set   <= set_of(3'd1, node_of(address, 3'd1));
          lookup_tag   <= tag_of(3'd1, node_of(address, 3'd1));
          return_state <= S_PROBE;
          state        <= S_TAG_READ;
        end

        // A VERIFY reports the counter as it is extracted.
        S_LOOKUP_EXTRACT: begin
          if (update) begin
            state <= S_UPDATE_INCREMENT;
          end
          else if (selected_counter != 56'd0 && !pad_now) begin
            state <= S_REPORT_PAD;
          end
          else begin
            state <= S_IDLE;
          end
        end

        S_UPDATE_INCREMENT: begin
          state <= S_UPDATE_INSERT;
        end

        S_UPDATE_INSERT: begin
          state <= S_UPDATE_WRITE;
        end

        S_UPDATE_WRITE: begin
          state <= S_REPORT;
        end

        // The entry learns its counter at once. The pad request waits here
        // for room in the crypto buffer, and for the second beat, so that
        // the pad never reaches an entry before its stored MAC.
        S_REPORT: begin
          state <= pad_now ? S_IDLE : S_REPORT_PAD;
        end

        S_REPORT_PAD: begin
          if (pad_now) begin
            state <= S_IDLE;
          end
        end

        // ---------------------------------------------------------------
        // Walk: find the lowest cached ancestor
        // ---------------------------------------------------------------
        S_PROBE: begin
          if (hit) begin
            parent_way <= hit_way;
            level      <= level - 3'd1;
            level_node <= child_node;
            state      <= S_FILL_START;
          end
          else if (level == 3'd4) begin
            state <= S_FILL_START;
          end
          else begin
            level        <= level + 3'd1;
            level_node   <= parent_node;
            lookup_set   <= set_of(level + 3'd1, parent_node);
            lookup_tag   <= tag_of(level + 3'd1, parent_node);
            return_state <= S_PROBE;
            state        <= S_TAG_READ;
          end
        end

        // ---------------------------------------------------------------
        // Walk: fill one level, top down
        // ---------------------------------------------------------------
        S_FILL_START: begin
          fill_set     <= set_of(level, level_node);
          lookup_set   <= set_of(level, level_node);
          lookup_tag   <= tag_of(level, level_node);
          return_state <= S_FILL_ROOM;
          state        <= S_TAG_READ;
        end

        S_FILL_ROOM: begin
          if (!(words[0][TAG_VALID] && words[1][TAG_VALID]
                && words[2][TAG_VALID] && words[3][TAG_VALID])) begin
            for (int way = 3; way >= 0; way--) begin
              if (!words[way][TAG_VALID]) begin
                target_way <= 2'(way);
              end
            end
            state <= S_FILL_PARENT;
          end
          else begin
            victim_set  <= fill_set;
            victim_way  <= chosen_way;
            victim_word <= words[chosen_way];
            root_set    <= fill_set;
            root_way    <= chosen_way;
            state       <= S_EVICT_CHECK;
          end
        end

        S_FILL_PARENT: begin
          if (level == 3'd4) begin
            lock_req_increment <= 1'b0;
            lock_req_node      <= address[26:18];
            lock_req_child     <= address[17:15];
            return_state       <= S_FILL_DECIDE;
            state              <= S_LOCK_ISSUE;
          end
          else begin
            line_set     <= set_of(level + 3'd1, parent_node);
            line_way     <= parent_way;
            return_state <= S_FILL_EXTRACT;
            state        <= S_DATA_READ;
          end
        end

        S_FILL_EXTRACT: begin
          state <= S_FILL_DECIDE;
        end

        // A zero parent counter means the node was never written, so it is
        // taken as all zeros without a read.
        S_FILL_DECIDE: begin
          state <= counter == 56'd0 ? S_INSTALL : S_FILL_WAIT;
        end

        S_FILL_WAIT: begin
          if (!wb_hit_q) begin
            state <= S_FILL_READ;
          end
        end

        S_FILL_READ: begin
          if (mem_free) begin
            beats <= '0;
            state <= S_FILL_PAD;
          end
        end

        S_FILL_PAD: begin
          if (crypto_free) begin
            state <= S_FILL_BEATS;
          end
        end

        S_FILL_BEATS: begin
          if (beats == 2'd2) begin
            mac_request <= 1'b1;
            state       <= S_FILL_MAC;
          end
        end

        S_FILL_MAC: begin
          if (hash_valid && node_pad_valid) begin
            mismatch   <= (hash ^ node_pad) != line[511:448];
            hash_valid <= 1'b0;
            state      <= S_FILL_CHECK;
          end
        end

        S_FILL_CHECK: begin
          state <= mismatch ? S_FAULT : S_INSTALL;
        end

        S_INSTALL: begin
          if (level == 3'd4) begin
            state <= S_INSTALL_NEXT;
          end
          else begin
            lookup_set   <= set_of(level + 3'd1, parent_node);
            lookup_tag   <= tag_of(level + 3'd1, parent_node);
            return_state <= S_INSTALL_PARENT;
            state        <= S_TAG_READ;
          end
        end

        S_INSTALL_PARENT: begin
          state <= S_INSTALL_NEXT;
        end

        S_INSTALL_NEXT: begin
          parent_way <= target_way;
          if (level == 3'd0) begin
            lookup_set   <= set_of(3'd0, node_of(address, 3'd0));
            lookup_tag   <= tag_of(3'd0, node_of(address, 3'd0));
            return_state <= S_WALK_START;
            state        <= S_TAG_READ;
          end
          else begin
            level      <= level - 3'd1;
            level_node <= child_node;
            state      <= S_FILL_START;
          end
        end

        S_FAULT: begin
          state <= S_IDLE;
        end

        // ---------------------------------------------------------------
        // Eviction: descend to a node without cached children
        // ---------------------------------------------------------------
        S_EVICT_CHECK: begin
          if (victim_word[22:19] == 4'd0 || victim_level == 3'd0) begin
            state <= S_EVICT_LEAF;
          end
          else begin
            scan_child <= 3'd0;
            state      <= S_SCAN;
          end
        end

        S_SCAN: begin
          lookup_set   <= set_of(victim_level - 3'd1, scan_node);
          lookup_tag   <= tag_of(victim_level - 3'd1, scan_node);
          return_state <= S_SCAN_RESULT;
          state        <= S_TAG_READ;
        end

        S_SCAN_RESULT: begin
          if (hit) begin
            victim_set  <= lookup_set;
            victim_way  <= hit_way;
            victim_word <= hit_word;
            state       <= S_EVICT_CHECK;
          end
          else if (scan_child == 3'd7) begin
            state <= S_EVICT_LEAF;
          end
          else begin
            scan_child <= scan_child + 3'd1;
            state      <= S_SCAN;
          end
        end

        S_EVICT_LEAF: begin
          if (victim_level != 3'd4) begin
            lookup_set   <= set_of(victim_level + 3'd1, victim_parent);
            lookup_tag   <= tag_of(victim_level + 3'd1, victim_parent);
            return_state <= S_EVICT_PARENT;
            state        <= S_TAG_READ;
          end
          else if (victim_word[TAG_DIRTY]) begin
            lock_req_increment <= 1'b1;
            lock_req_node      <= victim_node[11:3];
            lock_req_child     <= victim_node[2:0];
            return_state       <= S_EVICT_READ;
            state              <= S_LOCK_ISSUE;
          end
          else begin
            state <= S_EVICT_INVALIDATE;
          end
        end

        S_EVICT_PARENT: begin
          if (victim_word[TAG_DIRTY]) begin
            line_set     <= lookup_set;
            line_way     <= hit_way;
            return_state <= S_EVICT_EXTRACT;
            state        <= S_DATA_READ;
          end
          else begin
            state <= S_EVICT_INVALIDATE;
          end
        end

        S_EVICT_EXTRACT: begin
          state <= S_EVICT_INCREMENT;
        end

        S_EVICT_INCREMENT: begin
          state <= S_EVICT_INSERT;
        end

        S_EVICT_INSERT: begin
          state <= S_EVICT_STORE;
        end

        S_EVICT_STORE: begin
          state <= S_EVICT_READ;
        end

        S_EVICT_READ: begin
          line_set     <= victim_set;
          line_way     <= victim_way;
          return_state <= S_EVICT_PAD;
          state        <= S_DATA_READ;
        end

        S_EVICT_PAD: begin
          if (crypto_free) begin
            mac_request <= 1'b1;
            state       <= S_EVICT_MAC;
          end
        end

        S_EVICT_MAC: begin
          if (hash_valid && node_pad_valid) begin
            hash_valid <= 1'b0;
            state      <= S_EVICT_BEAT0;
          end
        end

        S_EVICT_BEAT0: begin
          if (mem_free && !wb_full) begin
            state <= S_EVICT_BEAT1;
          end
        end

        S_EVICT_BEAT1: begin
          if (mem_free) begin
            state <= S_EVICT_INVALIDATE;
          end
        end

        S_EVICT_INVALIDATE: begin
          if (victim_set == root_set && victim_way == root_way) begin
            target_way <= root_way;
            state      <= S_FILL_PARENT;
          end
          else begin
            lookup_set   <= root_set;
            lookup_tag   <= '0;
            return_state <= S_EVICT_RESTART;
            state        <= S_TAG_READ;
          end
        end

        S_EVICT_RESTART: begin
          victim_set  <= root_set;
          victim_way  <= root_way;
          victim_word <= words[root_way];
          state       <= S_EVICT_CHECK;
        end

        // ---------------------------------------------------------------
        // Lock request: hold until the registered grant, then wait for the
        // completion with the L5 counter
        // ---------------------------------------------------------------
        S_LOCK_ISSUE: begin
          lock_req_valid <= 1'b1;
          state          <= S_LOCK_GRANT;
        end

        S_LOCK_GRANT: begin
          if (lock_grant) begin
            lock_req_valid <= 1'b0;
            state          <= S_LOCK_DONE;
          end
        end

        // A failed check at L5 or above ends the request in a tree fault. A
        // READ leaves its L4 fill undone, and an INCREMENT keeps its dirty L4
        // node cached, so that a later eviction retries the write-back.
        S_LOCK_DONE: begin
          if (done_match) begin
            state <= lock_done_fault ? S_FAULT : return_state;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  logic words_clk;

  clock_gate u_words_gate (
    .clk         (clk),
    .enable      (state == S_TAG_CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk) begin
    words <= tag_read_words;
  end

  // ==========================================================================
  // Cache and line commands
  // ==========================================================================
  always_comb begin
    tag_read       = 1'b0;
    tag_write      = 1'b0;
    tag_set        = lookup_set;
    tag_way        = hit_way;
    tag_write_word = hit_word;
    data_read      = 1'b0;
    data_write     = 1'b0;
    data_set       = line_set;
    data_way       = line_way;
    plru_touch     = 1'b0;
    plru_set       = lookup_set;
    plru_way       = hit_way;
    choose_mask    = 4'b1111;
    load_sram      = 1'b0;
    insert_counter = 1'b0;
    insert_all     = 1'b0;
    insert_mac     = 1'b0;
    mac_value      = 64'd0;
    counter_index  = address[2:0];
    extract        = 1'b0;
    increment      = 1'b0;
    load_counter   = 1'b0;
    counter_value  = lock_done_counter;

    case (state)
      S_IDLE: begin
        tag_read = lookup_valid;
        tag_set  = set_of(3'd0, node_of(lookup_address, 3'd0));
      end
      S_TAG_READ: begin
        tag_read = 1'b1;
      end
      // The line read starts before the compare ends, so only the way
      // select waits for it. A miss discards the line.
      S_TAG_CAPTURE: begin
        data_read  = return_state == S_WALK_START;
        data_set   = lookup_set;
        data_way   = match_way;
        plru_touch = return_state == S_WALK_START && |match;
        plru_way   = match_way;
      end
      S_DATA_READ: begin
        data_read = 1'b1;
      end
      S_DATA_CAPTURE: begin
        load_sram = 1'b1;
      end
      S_LOOKUP_EXTRACT,
      S_REPORT,
      S_REPORT_PAD: begin
        extract = 1'b1;
      end
      S_UPDATE_INCREMENT: begin
        increment = 1'b1;
      end
      S_UPDATE_INSERT: begin
        insert_counter = 1'b1;
      end
      S_UPDATE_WRITE: begin
        data_write     = 1'b1;
        tag_write      = 1'b1;
        tag_write_word = {hit_word[27:24], 1'b1, hit_word[22:0]};
      end
      S_FILL_ROOM: begin
        plru_set = fill_set;
        for (int way = 0; way < 4; way++) begin
          choose_mask[way] = words[way][22:19] == 4'd0;
        end
        if (choose_mask == 4'd0) begin
          choose_mask = 4'b1111;
        end
      end
      S_FILL_EXTRACT: begin
        extract       = 1'b1;
        counter_index = level_node[2:0];
      end
      S_FILL_DECIDE: begin
        insert_all = counter == 56'd0;
      end
      S_INSTALL: begin
        data_write     = 1'b1;
        data_set       = fill_set;
        data_way       = target_way;
        tag_write      = 1'b1;
        tag_set        = fill_set;
        tag_way        = target_way;
        tag_write_word = {3'd0, 1'b1, 1'b0, 4'd0, tag_of(level, level_node)};
        plru_touch     = 1'b1;
        plru_set       = fill_set;
        plru_way       = target_way;
      end
      S_INSTALL_PARENT: begin
        tag_write      = 1'b1;
        tag_write_word = {hit_word[27:23], hit_word[22:19] + 4'd1, hit_word[18:0]};
      end
      S_EVICT_PARENT: begin
        tag_write      = !victim_word[TAG_DIRTY];
        tag_write_word = {hit_word[27:23], hit_word[22:19] - 4'd1, hit_word[18:0]};
      end
      S_EVICT_EXTRACT: begin
        extract       = 1'b1;
        counter_index = victim_node[2:0];
      end
      S_EVICT_INCREMENT: begin
        increment = 1'b1;
      end
      S_EVICT_INSERT: begin
        insert_counter = 1'b1;
        counter_index  = victim_node[2:0];
      end
      S_EVICT_STORE: begin
        data_write     = 1'b1;
        tag_write      = 1'b1;
        tag_write_word = {hit_word[27:24], 1'b1, hit_word[22:19] - 4'd1, hit_word[18:0]};
      end
      S_EVICT_MAC: begin
        insert_mac = hash_valid && node_pad_valid;
        mac_value  = hash ^ node_pad;
      end
      S_EVICT_INVALIDATE: begin
        tag_write      = 1'b1;
        tag_set        = victim_set;
        tag_way        = victim_way;
        tag_write_word = 28'd0;
      end
      S_LOCK_DONE: begin
        load_counter = done_match;
      end
      default: begin
      end
    endcase
  end

  assign line_mac_request = mac_request;

  // ==========================================================================
  // Lookup report
  // ==========================================================================
  // The line's counter is read from the line register in every report
  // state, after an UPDATE too, where it holds the new value.
  logic report_now;

  assign report_now     = state == S_REPORT || (state == S_LOOKUP_EXTRACT && !update);
  assign report_valid   = report_now || state == S_FAULT;
  assign report_counter = state == S_FAULT ? 56'd0 : selected_counter;
  assign report_status  = state == S_FAULT ? STATUS_TREE_FAULT
                        : selected_counter == 56'd0 ? STATUS_UNWRITTEN : STATUS_PASS;
  assign report_pad     = report_now && selected_counter != 56'd0;

  // ==========================================================================
  // Crypto requests and pad return
  // ==========================================================================
  logic        pad_load;
  logic [55:0] pad_counter;
  logic [31:0] pad_address;
  logic [2:0]  pad_dest;
  logic [2:0]  pad_owner;

  always_comb begin
    pad_load    = 1'b0;
    pad_counter = counter;
    pad_address = {1'b0, fetch_address};
    pad_dest    = WALKER_DEST;
    case (state)
      S_LOOKUP_EXTRACT: begin
        pad_load    = pad_now && !update && selected_counter != 56'd0;
        pad_counter = selected_counter;
        pad_address = {DATA_ADDRESS_KIND, 1'b0, address};
        pad_dest    = {1'b0, entry};
      end
      S_REPORT,
      S_REPORT_PAD: begin
        pad_load    = pad_now;
        pad_counter = selected_counter;
        pad_address = {DATA_ADDRESS_KIND, 1'b0, address};
        pad_dest    = {1'b0, entry};
      end
      S_FILL_PAD: begin
        pad_load = crypto_free;
      end
      S_EVICT_PAD: begin
        pad_load    = crypto_free;
        pad_address = {1'b0, node_address(victim_level, victim_node)};
      end
      default: begin
      end
    endcase
  end

  // A second request waits in the buffer while the port holds the first.
  skid_buffer #(
    .WIDTH (88)
  ) u_crypto_buffer (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (pad_load),
    .in_ready  (crypto_free),
    .in_data   ({pad_counter, pad_address}),
    .out_valid (crypto_req_valid),
    .out_ready (crypto_req_ready),
    .out_data  ({crypto_req_counter, crypto_req_address})
  );

  // Every pad has a place reserved before its request: an entry waits for
  // at most one, and the walker asks for its next only after using the last.
  small_fifo #(
    .WIDTH      (3),
    .INDEX_BITS (3)
  ) u_pad_owner (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (pad_load),
    .push_data (pad_dest),
    .pop       (crypto_rsp_valid),
    .pop_data  (pad_owner),
    /* verilator lint_off PINCONNECTEMPTY */
    .empty     (),
    .full      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign entry_pad_valid = crypto_rsp_valid && !pad_owner[2];
  assign entry_pad_index = pad_owner[1:0];
  assign entry_pad       = crypto_rsp_pad;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      node_pad_valid <= 1'b0;
    end
    else if (crypto_rsp_valid && pad_owner[2]) begin
      node_pad_valid <= 1'b1;
    end
    else if ((state == S_FILL_MAC || state == S_EVICT_MAC) && hash_valid && node_pad_valid) begin
      node_pad_valid <= 1'b0;
    end
  end

  logic node_pad_clk;
  logic hash_clk;

  clock_gate u_node_pad_gate (
    .clk         (clk),
    .enable      (crypto_rsp_valid && pad_owner[2]),
    .test_enable (scan_en),
    .gated_clk   (node_pad_clk)
  );

  clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (line_hash_valid),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge node_pad_clk) begin
    node_pad <= crypto_rsp_pad;
  end

  always_ff @(posedge hash_clk) begin
    hash <= line_hash;
  end

  // ==========================================================================
  // Memory requests and write-back buffer
  // ==========================================================================
  logic         mem_load;
  logic [63:0]  mem_header_next;
  logic [255:0] mem_data_next;
  logic [30:0]  victim_address;

  assign victim_address = node_address(victim_level, victim_node);

  always_comb begin
    mem_load        = 1'b0;
    mem_header_next = {22'd0, 1'b0, fetch_address, 3'd0, READ_ID, 1'b0, 1'b0};
    mem_data_next   = line[255:0];
    case (state)
      S_FILL_READ: begin
        mem_load = mem_free;
      end
      S_EVICT_BEAT0: begin
        mem_load        = mem_free && !wb_full;
        mem_header_next = {22'd0, 1'b0, victim_address, 3'd0, 3'd0, wb_index, 1'b0, 1'b1};
      end
      S_EVICT_BEAT1: begin
        mem_load        = mem_free;
        mem_header_next = {22'd0, 1'b0, victim_address, 3'd0, 3'd0, wb_index_q, 1'b1, 1'b1};
        mem_data_next   = line[511:256];
      end
      default: begin
      end
    endcase
  end

  // A write's second beat enters the buffer no later than the cycle in
  // which the port takes the first, so the two leave back to back.
  skid_buffer #(
    .WIDTH (320)
  ) u_mem_buffer (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (mem_load),
    .in_ready  (mem_free),
    .in_data   ({mem_header_next, mem_data_next}),
    .out_valid (mem_req_valid),
    .out_ready (mem_req_ready),
    .out_data  ({mem_req_header, mem_req_data})
  );

  always_ff @(posedge clk) begin
    if (wb_allocate) begin
      wb_index_q <= wb_index;
    end
  end

  assign wb_allocate = state == S_EVICT_BEAT0 && mem_free && !wb_full;

  slice_write_back_buffer u_write_back (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .allocate         (wb_allocate),
    .allocate_address (victim_address),
    .free_index       (wb_index),
    .full             (wb_full),
    .release_valid    (mem_rsp_valid && mem_rsp_write),
    .release_index    (mem_rsp_index),
    .check_address    (fetch_address),
    .check_hit        (wb_hit)
  );

  always_ff @(posedge clk) begin
    wb_hit_q <= wb_hit;
  end

endmodule
