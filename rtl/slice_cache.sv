// ----------------------------------------------------------------------------
// slice_cache.sv : slice node cache macros and pseudo-LRU state
// ----------------------------------------------------------------------------
module slice_cache (
  input  logic             clk,
  input  logic             reset_n,
  output logic             ready,

  // tags, one macro per way
  input  logic             tag_read,
  input  logic             tag_write,
  input  logic [5:0]       tag_set,
  input  logic [1:0]       tag_way,
  input  logic [27:0]      tag_write_word,
  output logic [3:0][27:0] tag_read_words,

  // lines, 128 bits of each line per macro
  input  logic             data_read,
  input  logic             data_write,
  input  logic [5:0]       data_set,
  input  logic [1:0]       data_way,
  input  logic [511:0]     data_write_line,
  output logic [511:0]     data_read_line,

  // replacement
  input  logic             plru_touch,
  input  logic [5:0]       plru_set,
  input  logic [1:0]       plru_way,
  input  logic [3:0]       choose_mask,
  output logic [1:0]       chosen_way
);

  // ==========================================================================
  // Tag clear after reset
  // ==========================================================================
  // The tag macros power up with random words, so every set is written
  // invalid before the first lookup.
  logic       clearing;
  logic [5:0] clear_set;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing  <= 1'b1;
      clear_set <= '0;
    end
    else if (clearing) begin
      clear_set <= clear_set + 1'b1;
      if (&clear_set) begin
        clearing <= 1'b0;
      end
    end
  end

  assign ready = !clearing;

  // ==========================================================================
  // Tag macros
  // ==========================================================================
  for (genvar way = 0; way < 4; way++) begin : g_tag
    logic        enable;
    logic        write;
    logic [5:0]  address;
    logic [27:0] write_word;

    assign write      = clearing || (tag_write && tag_way == 2'(way));
    assign enable     = write || tag_read;
    assign address    = clearing ? clear_set : tag_set;
    assign write_word = clearing ? 28'd0 : tag_write_word;

    sram_tag_64x28 u_tag (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_word),
      .read_data  (tag_read_words[way])
    );
  end

  // ==========================================================================
  // Line macros
  // ==========================================================================
  for (genvar part = 0; part < 4; part++) begin : g_line
    sram_line_256x128 u_line (
      .clk        (clk),
      .enable     (data_read || data_write),
      .write      (data_write),
      .address    ({data_way, data_set}),
      .write_data (data_write_line[128*part +: 128]),
      .read_data  (data_read_line[128*part +: 128])
    );
  end

  // ==========================================================================
  // Pseudo-LRU
  // ==========================================================================
  // Bit 0 points to the older pair (1 = ways 2 and 3), bit 1 to the older
  // way of ways 0 and 1, bit 2 to the older way of ways 2 and 3.
  logic [2:0] plru [64];
  logic [2:0] plru_bits;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int set = 0; set < 64; set++) begin
        plru[set] <= '0;
      end
    end
    else if (plru_touch) begin
      plru[plru_set][0] <= !plru_way[1];
      if (plru_way[1]) begin
        plru[plru_set][2] <= !plru_way[0];
      end
      else begin
        plru[plru_set][1] <= !plru_way[0];
      end
    end
  end

  assign plru_bits = plru[plru_set];

  // oldest way within the mask
  logic left_ok;
  logic right_ok;
  logic go_right;

  assign left_ok  = choose_mask[0] || choose_mask[1];
  assign right_ok = choose_mask[2] || choose_mask[3];
  assign go_right = plru_bits[0] ? right_ok : !left_ok;

  always_comb begin
    if (go_right) begin
      if (plru_bits[2]) begin
        chosen_way = choose_mask[3] ? 2'd3 : 2'd2;
      end
      else begin
        chosen_way = choose_mask[2] ? 2'd2 : 2'd3;
      end
    end
    else begin
      if (plru_bits[1]) begin
        chosen_way = choose_mask[1] ? 2'd1 : 2'd0;
      end
      else begin
        chosen_way = choose_mask[0] ? 2'd0 : 2'd1;
      end
    end
  end

endmodule
