// ----------------------------------------------------------------------------
// ite.sv : integrity tree engine top level
// ----------------------------------------------------------------------------

module ite
  import ite_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  // host 0
  input  logic         host0_req_valid,
  output logic         host0_req_ready,
  input  logic [63:0]  host0_req_header,
  input  logic [255:0] host0_req_data,
  output logic         host0_rsp_valid,
  input  logic         host0_rsp_ready,
  output logic [63:0]  host0_rsp_header,
  output logic [255:0] host0_rsp_data,

  // host 1
  input  logic         host1_req_valid,
  output logic         host1_req_ready,
  input  logic [63:0]  host1_req_header,
  input  logic [255:0] host1_req_data,
  output logic         host1_rsp_valid,
  input  logic         host1_rsp_ready,
  output logic [63:0]  host1_rsp_header,
  output logic [255:0] host1_rsp_data,

  // host 2
  input  logic         host2_req_valid,
  output logic         host2_req_ready,
  input  logic [63:0]  host2_req_header,
  input  logic [255:0] host2_req_data,
  output logic         host2_rsp_valid,
  input  logic         host2_rsp_ready,
  output logic [63:0]  host2_rsp_header,
  output logic [255:0] host2_rsp_data,

  // host 3
  input  logic         host3_req_valid,
  output logic         host3_req_ready,
  input  logic [63:0]  host3_req_header,
  input  logic [255:0] host3_req_data,
  output logic         host3_rsp_valid,
  input  logic         host3_rsp_ready,
  output logic [63:0]  host3_rsp_header,
  output logic [255:0] host3_rsp_data,

  // memory
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [63:0]  mem_req_header,
  output logic [255:0] mem_req_data,
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [63:0]  mem_rsp_header,
  input  logic [255:0] mem_rsp_data,

  // crypto
  output logic         crypto_req_valid,
  input  logic         crypto_req_ready,
  output logic [55:0]  crypto_req_counter,
  output logic [31:0]  crypto_req_address,
  input  logic         crypto_rsp_valid,
  output logic         crypto_rsp_ready,
  input  logic [63:0]  crypto_rsp_pad,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_reset_n;
  logic reg_reset_n;
  logic port_reset_n;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_reg_reset (
    .clk         (clk_reg),
    .reset_in_n  (rst_reg_n),
    .reset_out_n (reg_reset_n)
  );

  // register reset in the clk_core domain
  reset_sync u_port_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_reg_n),
    .reset_out_n (port_reset_n)
  );

  // ==========================================================================
  // Slice side signals
  // ==========================================================================
  logic [HOSTS-1:0]                   slice_mem_req_valid;
  logic [HOSTS-1:0]                   slice_mem_req_ready;
  logic [HOSTS-1:0][63:0]             slice_mem_req_header;
  logic [HOSTS-1:0][255:0]            slice_mem_req_data;
  logic [HOSTS-1:0]                   slice_mem_rsp_valid;
  logic [63:0]                        mem_rsp_header_broadcast;
  logic [255:0]                       mem_rsp_data_broadcast;

  logic [HOSTS-1:0]                   slice_crypto_req_valid;
  logic [HOSTS-1:0]                   slice_crypto_req_ready;
  logic [HOSTS-1:0][55:0]             slice_crypto_req_counter;
  logic [HOSTS-1:0][31:0]             slice_crypto_req_address;
  logic [HOSTS-1:0]                   slice_crypto_rsp_valid;
  logic [63:0]                        pad_broadcast;

  logic [HOSTS-1:0]                   lock_req_valid;
  logic [HOSTS-1:0]                   lock_req_increment;
  logic [HOSTS-1:0][L5_NODE_BITS-1:0] lock_req_node;
  logic [HOSTS-1:0][2:0]              lock_req_child;
  logic [HOSTS-1:0]                   lock_grant;
  logic [HOSTS-1:0]                   lock_done_valid;
  logic [L5_NODE_BITS-1:0]            lock_done_node;
  logic [2:0]                         lock_done_child;
  logic [COUNTER_BITS-1:0]            lock_done_counter;
  logic [LOCK_COUNT_BITS-1:0]         lock_done_count;

  logic                               control_enable;
  logic [63:0]                        key_top;
  logic [HOSTS-1:0][63:0]             key_slice;

  // ==========================================================================
  // Slices, west to east
  // ==========================================================================
  ite_slice u_slice0 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .host_req_valid     (host0_req_valid),
    .host_req_ready     (host0_req_ready),
    .host_req_header    (host0_req_header),
    .host_req_data      (host0_req_data),
    .host_rsp_valid     (host0_rsp_valid),
    .host_rsp_ready     (host0_rsp_ready),
    .host_rsp_header    (host0_rsp_header),
    .host_rsp_data      (host0_rsp_data),
    .mem_req_valid      (slice_mem_req_valid[0]),
    .mem_req_ready      (slice_mem_req_ready[0]),
    .mem_req_header     (slice_mem_req_header[0]),
    .mem_req_data       (slice_mem_req_data[0]),
    .mem_rsp_valid      (slice_mem_rsp_valid[0]),
    .mem_rsp_header     (mem_rsp_header_broadcast),
    .mem_rsp_data       (mem_rsp_data_broadcast),
    .crypto_req_valid   (slice_crypto_req_valid[0]),
    .crypto_req_ready   (slice_crypto_req_ready[0]),
    .crypto_req_counter (slice_crypto_req_counter[0]),
    .crypto_req_address (slice_crypto_req_address[0]),
    .crypto_rsp_valid   (slice_crypto_rsp_valid[0]),
    .crypto_rsp_pad     (pad_broadcast),
    .lock_req_valid     (lock_req_valid[0]),
    .lock_req_increment (lock_req_increment[0]),
    .lock_req_node      (lock_req_node[0]),
    .lock_req_child     (lock_req_child[0]),
    .lock_grant         (lock_grant[0]),
    .lock_done_valid    (lock_done_valid[0]),
    .lock_done_node     (lock_done_node),
    .lock_done_child    (lock_done_child),
    .lock_done_counter  (lock_done_counter),
    .lock_done_count    (lock_done_count),
    .cfg_host           (2'd0),
    .cfg_enable         (control_enable),
    .cfg_key            (key_slice[0]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  ite_slice u_slice1 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .host_req_valid     (host1_req_valid),
    .host_req_ready     (host1_req_ready),
    .host_req_header    (host1_req_header),
    .host_req_data      (host1_req_data),
    .host_rsp_valid     (host1_rsp_valid),
    .host_rsp_ready     (host1_rsp_ready),
    .host_rsp_header    (host1_rsp_header),
    .host_rsp_data      (host1_rsp_data),
    .mem_req_valid      (slice_mem_req_valid[1]),
    .mem_req_ready      (slice_mem_req_ready[1]),
    .mem_req_header     (slice_mem_req_header[1]),
    .mem_req_data       (slice_mem_req_data[1]),
    .mem_rsp_valid      (slice_mem_rsp_valid[1]),
    .mem_rsp_header     (mem_rsp_header_broadcast),
    .mem_rsp_data       (mem_rsp_data_broadcast),
    .crypto_req_valid   (slice_crypto_req_valid[1]),
    .crypto_req_ready   (slice_crypto_req_ready[1]),
    .crypto_req_counter (slice_crypto_req_counter[1]),
    .crypto_req_address (slice_crypto_req_address[1]),
    .crypto_rsp_valid   (slice_crypto_rsp_valid[1]),
    .crypto_rsp_pad     (pad_broadcast),
    .lock_req_valid     (lock_req_valid[1]),
    .lock_req_increment (lock_req_increment[1]),
    .lock_req_node      (lock_req_node[1]),
    .lock_req_child     (lock_req_child[1]),
    .lock_grant         (lock_grant[1]),
    .lock_done_valid    (lock_done_valid[1]),
    .lock_done_node     (lock_done_node),
    .lock_done_child    (lock_done_child),
    .lock_done_counter  (lock_done_counter),
    .lock_done_count    (lock_done_count),
    .cfg_host           (2'd1),
    .cfg_enable         (control_enable),
    .cfg_key            (key_slice[1]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  ite_slice u_slice2 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .host_req_valid     (host2_req_valid),
    .host_req_ready     (host2_req_ready),
    .host_req_header    (host2_req_header),
    .host_req_data      (host2_req_data),
    .host_rsp_valid     (host2_rsp_valid),
    .host_rsp_ready     (host2_rsp_ready),
    .host_rsp_header    (host2_rsp_header),
    .host_rsp_data      (host2_rsp_data),
    .mem_req_valid      (slice_mem_req_valid[2]),
    .mem_req_ready      (slice_mem_req_ready[2]),
    .mem_req_header     (slice_mem_req_header[2]),
    .mem_req_data       (slice_mem_req_data[2]),
    .mem_rsp_valid      (slice_mem_rsp_valid[2]),
    .mem_rsp_header     (mem_rsp_header_broadcast),
    .mem_rsp_data       (mem_rsp_data_broadcast),
    .crypto_req_valid   (slice_crypto_req_valid[2]),
    .crypto_req_ready   (slice_crypto_req_ready[2]),
    .crypto_req_counter (slice_crypto_req_counter[2]),
    .crypto_req_address (slice_crypto_req_address[2]),
    .crypto_rsp_valid   (slice_crypto_rsp_valid[2]),
    .crypto_rsp_pad     (pad_broadcast),
    .lock_req_valid     (lock_req_valid[2]),
    .lock_req_increment (lock_req_increment[2]),
    .lock_req_node      (lock_req_node[2]),
    .lock_req_child     (lock_req_child[2]),
    .lock_grant         (lock_grant[2]),
    .lock_done_valid    (lock_done_valid[2]),
    .lock_done_node     (lock_done_node),
    .lock_done_child    (lock_done_child),
    .lock_done_counter  (lock_done_counter),
    .lock_done_count    (lock_done_count),
    .cfg_host           (2'd2),
    .cfg_enable         (control_enable),
    .cfg_key            (key_slice[2]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  ite_slice u_slice3 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .host_req_valid     (host3_req_valid),
    .host_req_ready     (host3_req_ready),
    .host_req_header    (host3_req_header),
    .host_req_data      (host3_req_data),
    .host_rsp_valid     (host3_rsp_valid),
    .host_rsp_ready     (host3_rsp_ready),
    .host_rsp_header    (host3_rsp_header),
    .host_rsp_data      (host3_rsp_data),
    .mem_req_valid      (slice_mem_req_valid[3]),
    .mem_req_ready      (slice_mem_req_ready[3]),
    .mem_req_header     (slice_mem_req_header[3]),
    .mem_req_data       (slice_mem_req_data[3]),
    .mem_rsp_valid      (slice_mem_rsp_valid[3]),
    .mem_rsp_header     (mem_rsp_header_broadcast),
    .mem_rsp_data       (mem_rsp_data_broadcast),
    .crypto_req_valid   (slice_crypto_req_valid[3]),
    .crypto_req_ready   (slice_crypto_req_ready[3]),
    .crypto_req_counter (slice_crypto_req_counter[3]),
    .crypto_req_address (slice_crypto_req_address[3]),
    .crypto_rsp_valid   (slice_crypto_rsp_valid[3]),
    .crypto_rsp_pad     (pad_broadcast),
    .lock_req_valid     (lock_req_valid[3]),
    .lock_req_increment (lock_req_increment[3]),
    .lock_req_node      (lock_req_node[3]),
    .lock_req_child     (lock_req_child[3]),
    .lock_grant         (lock_grant[3]),
    .lock_done_valid    (lock_done_valid[3]),
    .lock_done_node     (lock_done_node),
    .lock_done_child    (lock_done_child),
    .lock_done_counter  (lock_done_counter),
    .lock_done_count    (lock_done_count),
    .cfg_host           (2'd3),
    .cfg_enable         (control_enable),
    .cfg_key            (key_slice[3]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  // top chains are stitched in the flow
  assign scan_out[19:16] = 4'd0;

  // ==========================================================================
  // Memory chain
  // ==========================================================================
  logic         walker_mem_req_valid;
  logic         walker_mem_req_ready;
  logic [63:0]  walker_mem_req_header;
  logic [255:0] walker_mem_req_data;
  logic         walker_mem_rsp_valid;

  // Header bits that the interface holds at zero from a slice (requester,
  // unused tag bits, address bits above a 24-bit node number and the upper
  // header) are not carried. The slice drives them as constants, which its
  // timing view gives no arc, so carrying them would leave the chain's
  // registers for them untimed.
  localparam logic [63:0] SLICE_HEADER_USED = 64'h0000_01C3_FFFF_FC4F;
  localparam logic [31:0] SLICE_ADDRESS_USED = 32'hF7FF_FFFF;

  logic [HOSTS-1:0][63:0] slice_mem_req_fields;
  logic [HOSTS-1:0][31:0] slice_crypto_req_fields;

  for (genvar host = 0; host < HOSTS; host++) begin : g_used_fields
    assign slice_mem_req_fields[host]    = slice_mem_req_header[host] & SLICE_HEADER_USED;
    assign slice_crypto_req_fields[host] = slice_crypto_req_address[host] & SLICE_ADDRESS_USED;
  end

  mem_chain u_mem_chain (
    .clk               (clk_core),
    .reset_n           (core_reset_n),
    .slice_req_valid   (slice_mem_req_valid),
    .slice_req_ready   (slice_mem_req_ready),
    .slice_req_header  (slice_mem_req_fields),
    .slice_req_data    (slice_mem_req_data),
    .slice_rsp_valid   (slice_mem_rsp_valid),
    .walker_req_valid  (walker_mem_req_valid),
    .walker_req_ready  (walker_mem_req_ready),
    .walker_req_header (walker_mem_req_header),
    .walker_req_data   (walker_mem_req_data),
    .walker_rsp_valid  (walker_mem_rsp_valid),
    .rsp_header        (mem_rsp_header_broadcast),
    .rsp_data          (mem_rsp_data_broadcast),
    .mem_req_valid     (mem_req_valid),
    .mem_req_ready     (mem_req_ready),
    .mem_req_header    (mem_req_header),
    .mem_req_data      (mem_req_data),
    .mem_rsp_valid     (mem_rsp_valid),
    .mem_rsp_ready     (mem_rsp_ready),
    .mem_rsp_header    (mem_rsp_header),
    .mem_rsp_data      (mem_rsp_data)
  );

  // ==========================================================================
  // Crypto arbiter
  // ==========================================================================
  logic                    walker_crypto_req_valid;
  logic                    walker_crypto_req_ready;
  logic [COUNTER_BITS-1:0] walker_crypto_req_counter;
  logic [31:0]             walker_crypto_req_address;
  logic                    walker_crypto_rsp_valid;

  crypto_arbiter u_crypto_arbiter (
    .clk                (clk_core),
    .reset_n            (core_reset_n),
    .slice_req_valid    (slice_crypto_req_valid),
    .slice_req_ready    (slice_crypto_req_ready),
    .slice_req_counter  (slice_crypto_req_counter),
    .slice_req_address  (slice_crypto_req_fields),
    .slice_rsp_valid    (slice_crypto_rsp_valid),
    .walker_req_valid   (walker_crypto_req_valid),
    .walker_req_ready   (walker_crypto_req_ready),
    .walker_req_counter (walker_crypto_req_counter),
    .walker_req_address (walker_crypto_req_address),
    .walker_rsp_valid   (walker_crypto_rsp_valid),
    .rsp_pad            (pad_broadcast),
    .crypto_req_valid   (crypto_req_valid),
    .crypto_req_ready   (crypto_req_ready),
    .crypto_req_counter (crypto_req_counter),
    .crypto_req_address (crypto_req_address),
    .crypto_rsp_valid   (crypto_rsp_valid),
    .crypto_rsp_ready   (crypto_rsp_ready),
    .crypto_rsp_pad     (crypto_rsp_pad)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================
  reg_port u_reg_port (
    .clk_reg        (clk_reg),
    .reg_reset_n    (reg_reset_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk_core       (clk_core),
    .core_reset_n   (core_reset_n),
    .port_reset_n   (port_reset_n),
    .control_enable (control_enable),
    .key_top        (key_top),
    .key_slice      (key_slice)
  );

  // ==========================================================================
  // Lock table
  // ==========================================================================
  logic                              head_valid;
  logic                              head_increment;
  logic [L5_NODE_BITS-1:0]           head_node;
  logic [7:0][LOCK_COUNT_BITS-1:0]   head_count;

  // the walker closes every head entry, open or not, and the holder mask
  // serves the lock loop alone
  /* verilator lint_off UNUSEDSIGNAL */
  logic                              head_open;
  logic [HOSTS-1:0]                  head_holders;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                              lock_close;
  logic                              lock_free;

  lock_table u_lock_table (
    .clk            (clk_core),
    .reset_n        (core_reset_n),
    .req_valid      (lock_req_valid),
    .req_increment  (lock_req_increment),
    .req_node       (lock_req_node),
    .req_child      (lock_req_child),
    .grant          (lock_grant),
    .head_valid     (head_valid),
    .head_increment (head_increment),
    .head_open      (head_open),
    .head_node      (head_node),
    .head_count     (head_count),
    .head_holders   (head_holders),
    .close          (lock_close),
    .free           (lock_free)
  );

  // ==========================================================================
  // Node cache, root and MAC
  // ==========================================================================
  logic                    cache_ready;
  logic                    lookup_valid;
  logic [2:0]              lookup_level;
  logic [8:0]              lookup_number;
  logic                    result_valid;
  logic                    result_hit;
  logic                    result_way;
  logic [511:0]            result_line;
  logic [1:0]              result_way_valid;
  logic [1:0]              result_way_dirty;
  logic [1:0][2:0]         result_way_level;
  logic [1:0][8:0]         result_way_number;
  logic                    result_lru_way;
  logic                    cache_write_valid;
  logic                    cache_write_way;
  logic [2:0]              cache_write_level;
  logic [8:0]              cache_write_number;
  logic                    cache_write_tag_valid;
  logic                    cache_write_dirty;
  logic                    cache_write_line_enable;
  logic [511:0]            cache_write_line;

  node_cache u_node_cache (
    .clk               (clk_core),
    .reset_n           (core_reset_n),
    .ready             (cache_ready),
    .lookup_valid      (lookup_valid),
    .lookup_level      (lookup_level),
    .lookup_number     (lookup_number),
    .result_valid      (result_valid),
    .result_hit        (result_hit),
    .result_way        (result_way),
    .result_line       (result_line),
    .result_way_valid  (result_way_valid),
    .result_way_dirty  (result_way_dirty),
    .result_way_level  (result_way_level),
    .result_way_number (result_way_number),
    .result_lru_way    (result_lru_way),
    .write_valid       (cache_write_valid),
    .write_way         (cache_write_way),
    .write_level       (cache_write_level),
    .write_number      (cache_write_number),
    .write_tag_valid   (cache_write_tag_valid),
    .write_dirty       (cache_write_dirty),
    .write_line_enable (cache_write_line_enable),
    .write_line        (cache_write_line)
  );

  logic [2:0]              root_read_index;
  logic [COUNTER_BITS-1:0] root_read_counter;
  logic                    root_write_valid;
  logic [2:0]              root_write_index;
  logic [COUNTER_BITS-1:0] root_write_counter;

  root_node u_root_node (
    .clk           (clk_core),
    .reset_n       (core_reset_n),
    .read_index    (root_read_index),
    .read_counter  (root_read_counter),
    .write_valid   (root_write_valid),
    .write_index   (root_write_index),
    .write_counter (root_write_counter)
  );

  logic        mac_in_valid;
  logic        mac_in_ready;
  logic [63:0] mac_in_word;
  logic        mac_in_first;
  logic        mac_in_last;
  logic        mac_out_valid;
  logic [63:0] mac_out_hash;

  mac_unit #(
    .MAC_DIGIT (32)
  ) u_mac_unit (
    .clk       (clk_core),
    .reset_n   (core_reset_n),
    .key       (key_top),
    .in_valid  (mac_in_valid),
    .in_ready  (mac_in_ready),
    .in_word   (mac_in_word),
    .in_first  (mac_in_first),
    .in_last   (mac_in_last),
    .out_valid (mac_out_valid),
    .out_hash  (mac_out_hash)
  );

  // ==========================================================================
  // Shared walker
  // ==========================================================================
  shared_walker u_shared_walker (
    .clk                (clk_core),
    .reset_n            (core_reset_n),
    .head_valid         (head_valid),
    .head_increment     (head_increment),
    .head_node          (head_node),
    .head_count         (head_count),
    .close              (lock_close),
    .free               (lock_free),
    .cache_ready        (cache_ready),
    .lookup_valid       (lookup_valid),
    .lookup_level       (lookup_level),
    .lookup_number      (lookup_number),
    .result_valid       (result_valid),
    .result_hit         (result_hit),
    .result_way         (result_way),
    .result_line        (result_line),
    .result_way_valid   (result_way_valid),
    .result_way_dirty   (result_way_dirty),
    .result_way_level   (result_way_level),
    .result_way_number  (result_way_number),
    .result_lru_way     (result_lru_way),
    .write_valid        (cache_write_valid),
    .write_way          (cache_write_way),
    .write_level        (cache_write_level),
    .write_number       (cache_write_number),
    .write_tag_valid    (cache_write_tag_valid),
    .write_dirty        (cache_write_dirty),
    .write_line_enable  (cache_write_line_enable),
    .write_line         (cache_write_line),
    .root_read_index    (root_read_index),
    .root_read_counter  (root_read_counter),
    .root_write_valid   (root_write_valid),
    .root_write_index   (root_write_index),
    .root_write_counter (root_write_counter),
    .mac_in_valid       (mac_in_valid),
    .mac_in_ready       (mac_in_ready),
    .mac_in_word        (mac_in_word),
    .mac_in_first       (mac_in_first),
    .mac_in_last        (mac_in_last),
    .mac_out_valid      (mac_out_valid),
    .mac_out_hash       (mac_out_hash),
    .mem_req_valid      (walker_mem_req_valid),
    .mem_req_ready      (walker_mem_req_ready),
    .mem_req_header     (walker_mem_req_header),
    .mem_req_data       (walker_mem_req_data),
    .mem_rsp_valid      (walker_mem_rsp_valid),
    .mem_rsp_header     (mem_rsp_header_broadcast),
    .mem_rsp_data       (mem_rsp_data_broadcast),
    .crypto_req_valid   (walker_crypto_req_valid),
    .crypto_req_ready   (walker_crypto_req_ready),
    .crypto_req_counter (walker_crypto_req_counter),
    .crypto_req_address (walker_crypto_req_address),
    .crypto_rsp_valid   (walker_crypto_rsp_valid),
    .crypto_rsp_pad     (pad_broadcast),
    .done_valid         (lock_done_valid),
    .done_node          (lock_done_node),
    .done_child         (lock_done_child),
    .done_counter       (lock_done_counter),
    .done_count         (lock_done_count)
  );

endmodule
