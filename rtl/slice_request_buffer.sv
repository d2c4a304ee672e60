// ----------------------------------------------------------------------------
// slice_request_buffer.sv : host request entries, MAC feed and responses
// ----------------------------------------------------------------------------
module slice_request_buffer
  import ite_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [1:0]   cfg_host,
  input  logic         cfg_enable,

  // host request
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [63:0]  host_req_header,
  input  logic [255:0] host_req_data,

  // host response
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [63:0]  host_rsp_header,
  output logic [255:0] host_rsp_data,

  // lookup hand-off to the walker
  output logic         lookup_valid,
  output logic [1:0]   lookup_index,
  output logic [26:0]  lookup_address,
  output logic         lookup_update,
  output logic [3:0]   entry_full,
  input  logic         report_valid,
  input  logic [55:0]  report_counter,
  input  logic [1:0]   report_status,
  input  logic         report_pad,

  // pads for entries
  input  logic         pad_valid,
  input  logic [1:0]   pad_index,
  input  logic [63:0]  pad,

  // MAC unit
  output logic         mac_in_valid,
  input  logic         mac_in_ready,
  output logic [63:0]  mac_in_word,
  output logic         mac_in_first,
  output logic         mac_in_last,
  input  logic         mac_out_valid,
  input  logic [63:0]  mac_out_hash,

  // node line MAC for the walker
  input  logic         line_mac_request,
  output logic         line_mac_accept,
  output logic [2:0]   line_word_index,
  input  logic [63:0]  line_word,
  output logic         line_hash_valid,
  output logic [63:0]  line_hash
);

  // Four entries cover the lookup, the pad round trip and the response of
  // consecutive hits, so the MAC sets the pace of a hit stream.
  localparam int ENTRIES = 4;
  localparam int BEATS   = 2 * ENTRIES;

  function automatic logic [1:0] next_entry(input logic [1:0] index);
    return index + 2'd1;
  endfunction

  // ==========================================================================
  // Input line register
  // ==========================================================================
  // Each beat lands in its half of the line register, is copied into its
  // entry in the next cycle, and stays until the MAC has taken its four
  // words. The MAC reads only this register, not the entries.
  logic         accept;
  logic         expect_second;
  logic         in_valid;
  logic         in_second;
  logic [63:0]  in_header;
  logic [255:0] in_low;
  logic [255:0] in_high;
  logic         low_busy;
  logic         high_busy;
  logic         low_done;
  logic         high_done;
  logic         header_clk;
  logic         low_clk;
  logic         high_clk;

  assign accept = host_req_valid && host_req_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid      <= 1'b0;
      in_second     <= 1'b0;
      expect_second <= 1'b0;
      low_busy      <= 1'b0;
      high_busy     <= 1'b0;
    end
    else begin
      in_valid <= accept;
      if (accept) begin
        in_second     <= expect_second;
        expect_second <= !expect_second;
      end
      if (accept && !expect_second) begin
        low_busy <= 1'b1;
      end
      else if (low_done) begin
        low_busy <= 1'b0;
      end
      if (accept && expect_second) begin
        high_busy <= 1'b1;
      end
      else if (high_done) begin
        high_busy <= 1'b0;
      end
    end
  end

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (accept && !expect_second),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (accept && expect_second),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge header_clk) begin
    in_header <= host_req_header;
  end

  always_ff @(posedge low_clk) begin
    in_low <= host_req_data;
  end

  always_ff @(posedge high_clk) begin
    in_high <= host_req_data;
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_looked_up;
  logic [ENTRIES-1:0] entry_pad_wait;
  logic [ENTRIES-1:0] entry_mac_done;
  logic               entry_update  [ENTRIES];
  logic [26:0]        entry_address [ENTRIES];
  logic [5:0]         entry_tag     [ENTRIES];
  logic [1:0]         entry_status  [ENTRIES];
  logic [55:0]        entry_counter [ENTRIES];
  logic [63:0]        entry_check   [ENTRIES];
  logic [511:0]       entry_line    [ENTRIES];

  logic [1:0] tail;
  logic [1:0] lookup_pointer;
  logic [1:0] line_entry;
  logic [1:0] head;

  logic       write_first;
  logic       write_second;
  logic       free_head;

  logic       mac_result_entry;
  logic [1:0] mac_result_index;

  assign write_first  = in_valid && !in_second;
  assign write_second = in_valid && in_second;

  // entry state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid     <= '0;
      entry_full      <= '0;
      entry_looked_up <= '0;
      entry_pad_wait  <= '0;
      entry_mac_done  <= '0;
      tail            <= '0;
      lookup_pointer  <= '0;
      line_entry      <= '0;
      head            <= '0;
    end
    else begin
      if (write_first) begin
        entry_valid[tail]     <= 1'b1;
        entry_full[tail]      <= 1'b0;
        entry_looked_up[tail] <= 1'b0;
        entry_pad_wait[tail]  <= 1'b0;
        entry_mac_done[tail]  <= 1'b0;
        line_entry            <= tail;
      end
      if (write_second) begin
        entry_full[tail] <= 1'b1;
        tail             <= next_entry(tail);
      end
      if (report_valid) begin
        entry_looked_up[lookup_pointer] <= 1'b1;
        entry_pad_wait[lookup_pointer]  <= report_pad;
        lookup_pointer                  <= next_entry(lookup_pointer);
      end
      if (pad_valid) begin
        entry_pad_wait[pad_index] <= 1'b0;
      end
      if (mac_result_entry) begin
        entry_mac_done[mac_result_index] <= 1'b1;
      end
      if (free_head) begin
        entry_valid[head] <= 1'b0;
        head              <= next_entry(head);
      end
    end
  end

  // entry payload
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         low_enable;
    logic         high_enable;
    logic         check_enable;
    logic         counter_enable;
    logic         entry_low_clk;
    logic         entry_high_clk;
    logic         check_clk;
    logic         counter_clk;
    logic         write_here_first;
    logic         write_here_second;
    logic         pad_here;
    logic         hash_here;
    logic [63:0]  check_next;
    logic [255:0] low_line;
    logic [255:0] high_line;
    logic [26:0]  address_q;
    logic         update_q;
    logic [5:0]   tag_q;
    logic [63:0]  check_q;
    logic [55:0]  counter_q;
    logic [1:0]   status_q;

    assign entry_line[entry]    = {high_line, low_line};
    assign entry_address[entry] = address_q;
    assign entry_update[entry]  = update_q;
    assign entry_tag[entry]     = tag_q;
    assign entry_check[entry]   = check_q;
    assign entry_counter[entry] = counter_q;
    assign entry_status[entry]  = status_q;

    assign write_here_first  = write_first  && tail == 2'(entry);
    assign write_here_second = write_second && tail == 2'(entry);
    assign pad_here          = pad_valid && pad_index == 2'(entry);
    assign hash_here         = mac_result_entry && mac_result_index == 2'(entry);

    assign low_enable     = write_here_first;
    assign high_enable    = write_here_second;
    assign check_enable   = write_here_second || pad_here || hash_here;
    assign counter_enable = report_valid && lookup_pointer == 2'(entry);

    clock_gate u_entry_low_gate (
      .clk         (clk),
      .enable      (low_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_low_clk)
    );

    clock_gate u_entry_high_gate (
      .clk         (clk),
      .enable      (high_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_high_clk)
    );

    clock_gate u_check_gate (
      .clk         (clk),
      .enable      (check_enable),
      .test_enable (scan_en),
      .gated_clk   (check_clk)
    );

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_enable),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // header and first half
    always_ff @(posedge entry_low_clk) begin
      low_line  <= in_low;
      address_q <= {in_header[26:17], cfg_host, in_header[14:0]};
      update_q  <= in_header[HREQ_OP_MSB:HREQ_OP_LSB] == OP_UPDATE;
      tag_q     <= in_header[HREQ_TAG_MSB:HREQ_TAG_LSB];
    end

    always_ff @(posedge entry_high_clk) begin
      high_line <= in_high;
    end

    // The check word starts as the stored MAC (zero for an UPDATE) and
    // collects the line hash and the pad by xor, in either order. Both come
    // after the second beat, since the walker holds the pad request until
    // the entry is full. A VERIFY passes when the word ends at zero, and for
    // an UPDATE it ends as the new MAC.
    always_comb begin
      if (write_here_second) begin
        check_next = {64{!update_q}} & in_header;
      end
      else begin
        check_next = check_q ^ ({64{hash_here}} & mac_out_hash) ^ ({64{pad_here}} & pad);
      end
    end

    always_ff @(posedge check_clk) begin
      check_q <= check_next;
    end

    always_ff @(posedge counter_clk) begin
      counter_q <= report_counter;
      status_q  <= report_status;
    end
  end

  // ==========================================================================
  // Input flow control
  // ==========================================================================
  // Ready is registered, so it counts every beat taken and frees two at a
  // response, and it waits for the beat's half of the line register. With
  // ENABLE clear, the second beat of a started request is still taken.
  // The count and ready are worked out from flops for each outcome of the
  // cycle, and the two port inputs only pick one, to keep them near their
  // pins.
  logic                 low_kept;
  logic                 high_kept;
  logic [1:0]           half_free_choice;
  logic [1:0][1:0][3:0] beats_choice;
  logic [1:0][1:0]      ready_choice;
  logic [3:0]           beats_used;
  logic                 ready_q;

  assign low_kept  = low_busy && !low_done;
  assign high_kept = high_busy && !high_done;

  // half of the line register for the next beat, without and with a beat now
  assign half_free_choice[0] = expect_second ? !high_kept : !low_kept;
  assign half_free_choice[1] = expect_second ? !low_kept : !high_kept;

  always_comb begin
    for (int taken = 0; taken < 2; taken++) begin
      for (int freed = 0; freed < 2; freed++) begin
        beats_choice[taken][freed] = beats_used + 4'(taken) - 4'(2 * freed);
        ready_choice[taken][freed] = beats_choice[taken][freed] < 4'(BEATS) && half_free_choice[taken]
                                  && (cfg_enable || expect_second != 1'(taken));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beats_used <= '0;
      ready_q    <= 1'b0;
    end
    else begin
      beats_used <= beats_choice[accept][free_head];
      ready_q    <= ready_choice[accept][free_head];
    end
  end

  assign host_req_ready = ready_q;

  // ==========================================================================
  // Lookup hand-off
  // ==========================================================================
  assign lookup_valid   = entry_valid[lookup_pointer] && !entry_looked_up[lookup_pointer];
  assign lookup_index   = lookup_pointer;
  assign lookup_address = entry_address[lookup_pointer];
  assign lookup_update  = entry_update[lookup_pointer];

  // ==========================================================================
  // MAC feed
  // ==========================================================================
  // Lines go to the MAC whole, a node line of the walker first. A host line
  // starts once its first beat is in its entry, and its second half may
  // follow later.
  logic         feed_active;
  logic         feed_walker;
  logic [2:0]   feed_count;
  logic         feed_advance;
  logic         start_walker;
  logic         start_host;
  logic         word_available;
  logic         feed_word;
  logic         feed_next_walker;
  logic [2:0]   feed_index;
  logic [63:0]  host_word;
  logic         in_word_clk;
  logic [2:0]   result_dest;
  logic         dest_full;

  assign feed_advance   = !mac_in_valid || mac_in_ready;
  assign word_available = feed_walker || (feed_count[2] ? high_busy : low_busy);
  assign start_walker   = feed_advance && !feed_active && line_mac_request && !dest_full;
  assign start_host     = feed_advance && !feed_active && !line_mac_request && !dest_full
                       && low_busy && !write_first;
  assign feed_word      = (feed_active && feed_advance && word_available) || start_walker || start_host;

  assign low_done  = feed_active && !feed_walker && feed_advance && word_available && feed_count == 3'd3;
  assign high_done = feed_active && !feed_walker && feed_advance && word_available && feed_count == 3'd7;

  assign line_mac_accept  = start_walker;
  assign feed_next_walker = feed_active ? feed_walker : start_walker;
  assign feed_index       = feed_active ? feed_count : 3'd0;
  assign line_word_index  = feed_index;
  assign host_word        = feed_index[2] ? in_high[64*feed_index[1:0] +: 64] : in_low[64*feed_index[1:0] +: 64];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      feed_active  <= 1'b0;
      feed_walker  <= 1'b0;
      feed_count   <= '0;
      mac_in_valid <= 1'b0;
      mac_in_first <= 1'b0;
      mac_in_last  <= 1'b0;
    end
    else if (feed_advance) begin
      mac_in_valid <= feed_word;
      mac_in_first <= !feed_active;
      mac_in_last  <= feed_active && feed_count == 3'd7;
      if (feed_active) begin
        if (word_available) begin
          feed_count <= feed_count + 3'd1;
          if (feed_count == 3'd7) begin
            feed_active <= 1'b0;
          end
        end
      end
      else if (start_walker || start_host) begin
        feed_active <= 1'b1;
        feed_walker <= start_walker;
        feed_count  <= 3'd1;
      end
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (feed_advance && feed_word),
    .test_enable (scan_en),
    .gated_clk   (in_word_clk)
  );

  always_ff @(posedge in_word_clk) begin
    mac_in_word <= feed_next_walker ? line_word : host_word;
  end

  // result owners in line order
  small_fifo #(
    .WIDTH      (3),
    .INDEX_BITS (2)
  ) u_mac_dest (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (start_walker || start_host),
    .push_data ({start_walker, line_entry}),
    .pop       (mac_out_valid),
    .pop_data  (result_dest),
    /* verilator lint_off PINCONNECTEMPTY */
    .empty     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .full      (dest_full)
  );

  assign mac_result_entry = mac_out_valid && !result_dest[2];
  assign mac_result_index = result_dest[1:0];
  assign line_hash_valid  = mac_out_valid && result_dest[2];
  assign line_hash        = mac_out_hash;

  // ==========================================================================
  // Responses
  // ==========================================================================
  logic         head_ready;
  logic         rsp_open;
  logic         rsp_load;
  logic         rsp_second;
  logic         head_update;
  logic [1:0]   head_status;
  logic [1:0]   final_status;
  logic [63:0]  head_check;
  logic [63:0]  rsp_header_next;
  logic [255:0] rsp_data_next;
  logic         rsp_clk;

  assign head_ready = entry_valid[head] && entry_looked_up[head]
                   && !entry_pad_wait[head] && entry_mac_done[head];
  assign rsp_open   = !host_rsp_valid || host_rsp_ready;
  assign rsp_load   = rsp_open && head_ready;

  assign head_update = entry_update[head];
  assign head_status = entry_status[head];
  assign head_check  = entry_check[head];

  always_comb begin
    final_status = head_status;
    if (head_status == STATUS_PASS && !head_update && head_check != 64'd0) begin
      final_status = STATUS_MAC_MISMATCH;
    end
  end

  assign rsp_header_next = {entry_tag[head], final_status, entry_counter[head]};

  // one-hot selection of the entry half, or the new MAC of an UPDATE
  always_comb begin
    rsp_data_next = {192'd0, {64{head_update && head_status != STATUS_TREE_FAULT}} & head_check};
    for (int entry = 0; entry < ENTRIES; entry++) begin
      rsp_data_next = rsp_data_next
                    | ({256{!head_update && !rsp_second && head == 2'(entry)}} & entry_line[entry][255:0])
                    | ({256{!head_update && rsp_second && head == 2'(entry)}} & entry_line[entry][511:256]);
    end
  end

  assign free_head = rsp_load && (head_update || rsp_second);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      host_rsp_valid <= 1'b0;
      rsp_second     <= 1'b0;
    end
    else begin
      if (rsp_open) begin
        host_rsp_valid <= head_ready;
      end
      if (rsp_load && !head_update) begin
        rsp_second <= !rsp_second;
      end
    end
  end

  clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (rsp_load),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    host_rsp_header <= rsp_header_next;
    host_rsp_data   <= rsp_data_next;
  end

endmodule
