// ----------------------------------------------------------------------------
// ite_slice.sv : one host's partition of the integrity tree engine
// ----------------------------------------------------------------------------
module ite_slice
  import ite_pkg::*;
#(
  parameter int MAC_DIGIT = 32
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // host channel
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [63:0]  host_req_header,
  input  logic [255:0] host_req_data,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [63:0]  host_rsp_header,
  output logic [255:0] host_rsp_data,

  // memory channel
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [63:0]  mem_req_header,
  output logic [255:0] mem_req_data,
  input  logic         mem_rsp_valid,
  input  logic [63:0]  mem_rsp_header,
  input  logic [255:0] mem_rsp_data,

  // crypto channel
  output logic         crypto_req_valid,
  input  logic         crypto_req_ready,
  output logic [55:0]  crypto_req_counter,
  output logic [31:0]  crypto_req_address,
  input  logic         crypto_rsp_valid,
  input  logic [63:0]  crypto_rsp_pad,

  // lock table
  output logic         lock_req_valid,
  output logic         lock_req_increment,
  output logic [8:0]   lock_req_node,
  output logic [2:0]   lock_req_child,
  input  logic         lock_grant,
  input  logic         lock_done_valid,
  input  logic [8:0]   lock_done_node,
  input  logic [2:0]   lock_done_child,
  input  logic [55:0]  lock_done_counter,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   lock_done_count,
  /* verilator lint_on UNUSEDSIGNAL */

  // configuration
  input  logic [1:0]   cfg_host,
  input  logic         cfg_enable,
  input  logic [63:0]  cfg_key,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // ==========================================================================
  // Reset
  // ==========================================================================
  logic reset_n;

  reset_sync u_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .reset_out_n (reset_n)
  );

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic         mem_rsp_valid_q;
  logic         mem_rsp_write_q;
  logic         mem_rsp_beat_q;
  logic [1:0]   mem_rsp_index_q;
  logic [255:0] mem_rsp_data_q;
  logic         mem_rsp_clk;
  logic         mem_rsp_data_clk;
  logic         load_low;
  logic         load_high;
  logic         crypto_rsp_valid_q;
  logic [63:0]  crypto_rsp_pad_q;
  logic         crypto_rsp_clk;
  logic         lock_grant_q;
  logic         lock_done_valid_q;
  logic [8:0]   lock_done_node_q;
  logic [2:0]   lock_done_child_q;
  logic [55:0]  lock_done_counter_q;
  logic         lock_done_fault_q;
  logic [1:0]   cfg_host_q;
  logic         cfg_enable_q;
  logic [63:0]  cfg_key_q;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      mem_rsp_valid_q    <= 1'b0;
      crypto_rsp_valid_q <= 1'b0;
      lock_grant_q       <= 1'b0;
      lock_done_valid_q  <= 1'b0;
      cfg_enable_q       <= 1'b0;
    end
    else begin
      mem_rsp_valid_q    <= mem_rsp_valid;
      crypto_rsp_valid_q <= crypto_rsp_valid;
      lock_grant_q       <= lock_grant;
      lock_done_valid_q  <= lock_done_valid;
      cfg_enable_q       <= cfg_enable;
    end
  end

  clock_gate u_mem_rsp_gate (
    .clk         (clk_core),
    .enable      (mem_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (mem_rsp_clk)
  );

  always_ff @(posedge mem_rsp_clk) begin
    mem_rsp_write_q <= mem_rsp_header[MEM_WRITE_BIT];
    mem_rsp_beat_q  <= mem_rsp_header[MEM_BEAT_BIT];
    mem_rsp_index_q <= mem_rsp_header[MEM_TAG_LSB +: 2];
  end

  // Write responses carry no data, so they leave the data register alone.
  clock_gate u_mem_rsp_data_gate (
    .clk         (clk_core),
    .enable      (mem_rsp_valid && !mem_rsp_header[MEM_WRITE_BIT]),
    .test_enable (scan_en),
    .gated_clk   (mem_rsp_data_clk)
  );

  always_ff @(posedge mem_rsp_data_clk) begin
    mem_rsp_data_q <= mem_rsp_data;
  end

  assign load_low  = mem_rsp_valid_q && !mem_rsp_write_q && !mem_rsp_beat_q;
  assign load_high = mem_rsp_valid_q && !mem_rsp_write_q && mem_rsp_beat_q;

  clock_gate u_crypto_rsp_gate (
    .clk         (clk_core),
    .enable      (crypto_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (crypto_rsp_clk)
  );

  always_ff @(posedge crypto_rsp_clk) begin
    crypto_rsp_pad_q <= crypto_rsp_pad;
  end

  logic         lock_done_clk;

  clock_gate u_lock_done_gate (
    .clk         (clk_core),
    .enable      (lock_done_valid),
    .test_enable (scan_en),
    .gated_clk   (lock_done_clk)
  );

  always_ff @(posedge lock_done_clk) begin
    lock_done_node_q    <= lock_done_node;
    lock_done_child_q   <= lock_done_child;
    lock_done_counter_q <= lock_done_counter;
    lock_done_fault_q   <= lock_done_count != 4'd0 && lock_done_counter == 56'd0;
  end

  always_ff @(posedge clk_core) begin
    cfg_host_q <= cfg_host;
    cfg_key_q  <= cfg_key;
  end

  // ==========================================================================
  // Units
  // ==========================================================================
  logic             lookup_valid;
  logic [1:0]       lookup_index;
  logic [26:0]      lookup_address;
  logic             lookup_update;
  logic [3:0]       entry_full;
  logic             report_valid;
  logic [55:0]      report_counter;
  logic [1:0]       report_status;
  logic             report_pad;
  logic             entry_pad_valid;
  logic [1:0]       entry_pad_index;
  logic [63:0]      entry_pad;
  logic             mac_in_valid;
  logic             mac_in_ready;
  logic [63:0]      mac_in_word;
  logic             mac_in_first;
  logic             mac_in_last;
  logic             mac_out_valid;
  logic [63:0]      mac_out_hash;
  logic             line_mac_request;
  logic             line_mac_accept;
  logic [2:0]       line_word_index;
  logic [63:0]      line_word;
  logic             line_hash_valid;
  logic [63:0]      line_hash;
  logic             cache_ready;
  logic             tag_read;
  logic             tag_write;
  logic [5:0]       tag_set;
  logic [1:0]       tag_way;
  logic [27:0]      tag_write_word;
  logic [3:0][27:0] tag_read_words;
  logic             data_read;
  logic             data_write;
  logic [5:0]       data_set;
  logic [1:0]       data_way;
  logic [511:0]     data_read_line;
  logic             plru_touch;
  logic [5:0]       plru_set;
  logic [1:0]       plru_way;
  logic [3:0]       choose_mask;
  logic [1:0]       chosen_way;
  logic             load_sram;
  logic             insert_counter;
  logic             insert_all;
  logic             insert_mac;
  logic [63:0]      mac_value;
  logic [2:0]       counter_index;
  logic             extract;
  logic             increment;
  logic             load_counter;
  logic [55:0]      counter_value;
  logic [55:0]      counter;
  logic [55:0]      selected_counter;
  logic [511:0]     line;

  slice_request_buffer u_requests (
    .clk              (clk_core),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .cfg_host         (cfg_host_q),
    .cfg_enable       (cfg_enable_q),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_header  (host_req_header),
    .host_req_data    (host_req_data),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_ready   (host_rsp_ready),
    .host_rsp_header  (host_rsp_header),
    .host_rsp_data    (host_rsp_data),
    .lookup_valid     (lookup_valid),
    .lookup_index     (lookup_index),
    .lookup_address   (lookup_address),
    .lookup_update    (lookup_update),
    .entry_full       (entry_full),
    .report_valid     (report_valid),
    .report_counter   (report_counter),
    .report_status    (report_status),
    .report_pad       (report_pad),
    .pad_valid        (entry_pad_valid),
    .pad_index        (entry_pad_index),
    .pad              (entry_pad),
    .mac_in_valid     (mac_in_valid),
    .mac_in_ready     (mac_in_ready),
    .mac_in_word      (mac_in_word),
    .mac_in_first     (mac_in_first),
    .mac_in_last      (mac_in_last),
    .mac_out_valid    (mac_out_valid),
    .mac_out_hash     (mac_out_hash),
    .line_mac_request (line_mac_request),
    .line_mac_accept  (line_mac_accept),
    .line_word_index  (line_word_index),
    .line_word        (line_word),
    .line_hash_valid  (line_hash_valid),
    .line_hash        (line_hash)
  );

  mac_unit #(
    .MAC_DIGIT (MAC_DIGIT)
  ) u_mac (
    .clk       (clk_core),
    .reset_n   (reset_n),
    .key       (cfg_key_q),
    .in_valid  (mac_in_valid),
    .in_ready  (mac_in_ready),
    .in_word   (mac_in_word),
    .in_first  (mac_in_first),
    .in_last   (mac_in_last),
    .out_valid (mac_out_valid),
    .out_hash  (mac_out_hash)
  );

  slice_walker u_walker (
    .clk                (clk_core),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .cfg_host           (cfg_host_q),
    .lookup_valid       (lookup_valid),
    .lookup_index       (lookup_index),
    .lookup_address     (lookup_address),
    .lookup_update      (lookup_update),
    .entry_full         (entry_full),
    .report_valid       (report_valid),
    .report_counter     (report_counter),
    .report_status      (report_status),
    .report_pad         (report_pad),
    .entry_pad_valid    (entry_pad_valid),
    .entry_pad_index    (entry_pad_index),
    .entry_pad          (entry_pad),
    .cache_ready        (cache_ready),
    .tag_read           (tag_read),
    .tag_write          (tag_write),
    .tag_set            (tag_set),
    .tag_way            (tag_way),
    .tag_write_word     (tag_write_word),
    .tag_read_words     (tag_read_words),
    .data_read          (data_read),
    .data_write         (data_write),
    .data_set           (data_set),
    .data_way           (data_way),
    .plru_touch         (plru_touch),
    .plru_set           (plru_set),
    .plru_way           (plru_way),
    .choose_mask        (choose_mask),
    .chosen_way         (chosen_way),
    .load_sram          (load_sram),
    .insert_counter     (insert_counter),
    .insert_all         (insert_all),
    .insert_mac         (insert_mac),
    .mac_value          (mac_value),
    .counter_index      (counter_index),
    .extract            (extract),
    .increment          (increment),
    .load_counter       (load_counter),
    .counter_value      (counter_value),
    .counter            (counter),
    .selected_counter   (selected_counter),
    .line               (line),
    .line_mac_request   (line_mac_request),
    .line_mac_accept    (line_mac_accept),
    .line_hash_valid    (line_hash_valid),
    .line_hash          (line_hash),
    .mem_req_valid      (mem_req_valid),
    .mem_req_ready      (mem_req_ready),
    .mem_req_header     (mem_req_header),
    .mem_req_data       (mem_req_data),
    .mem_rsp_valid      (mem_rsp_valid_q),
    .mem_rsp_write      (mem_rsp_write_q),
    .mem_rsp_index      (mem_rsp_index_q),
    .crypto_req_valid   (crypto_req_valid),
    .crypto_req_ready   (crypto_req_ready),
    .crypto_req_counter (crypto_req_counter),
    .crypto_req_address (crypto_req_address),
    .crypto_rsp_valid   (crypto_rsp_valid_q),
    .crypto_rsp_pad     (crypto_rsp_pad_q),
    .lock_req_valid     (lock_req_valid),
    .lock_req_increment (lock_req_increment),
    .lock_req_node      (lock_req_node),
    .lock_req_child     (lock_req_child),
    .lock_grant         (lock_grant_q),
    .lock_done_valid    (lock_done_valid_q),
    .lock_done_node     (lock_done_node_q),
    .lock_done_child    (lock_done_child_q),
    .lock_done_counter  (lock_done_counter_q),
    .lock_done_fault    (lock_done_fault_q)
  );

  slice_cache u_cache (
    .clk             (clk_core),
    .reset_n         (reset_n),
    .ready           (cache_ready),
    .tag_read        (tag_read),
    .tag_write       (tag_write),
    .tag_set         (tag_set),
    .tag_way         (tag_way),
    .tag_write_word  (tag_write_word),
    .tag_read_words  (tag_read_words),
    .data_read       (data_read),
    .data_write      (data_write),
    .data_set        (data_set),
    .data_way        (data_way),
    .data_write_line (line),
    .data_read_line  (data_read_line),
    .plru_touch      (plru_touch),
    .plru_set        (plru_set),
    .plru_way        (plru_way),
    .choose_mask     (choose_mask),
    .chosen_way      (chosen_way)
  );

  slice_merge u_merge (
    .clk              (clk_core),
    .scan_en          (scan_en),
    .load_sram        (load_sram),
    .sram_line        (data_read_line),
    .load_low         (load_low),
    .load_high        (load_high),
    .beat_data        (mem_rsp_data_q),
    .insert_counter   (insert_counter),
    .insert_all       (insert_all),
    .insert_mac       (insert_mac),
    .mac_value        (mac_value),
    .counter_index    (counter_index),
    .extract          (extract),
    .increment        (increment),
    .load_counter     (load_counter),
    .counter_value    (counter_value),
    .counter          (counter),
    .selected_counter (selected_counter),
    .line             (line),
    .word_index       (line_word_index),
    .word             (line_word)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched in the flow.
  assign scan_out = 4'd0;

endmodule
