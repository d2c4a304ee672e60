// ----------------------------------------------------------------------------
// node_cache.sv : two-way cache of the shared tree levels
// ----------------------------------------------------------------------------

module node_cache
  import ite_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  output logic                  ready,

  // lookup, result in the next cycle straight from the macros
  input  logic                  lookup_valid,
  input  logic [2:0]            lookup_level,
  input  logic [8:0]            lookup_number,
  output logic                  result_valid,
  output logic                  result_hit,
  output logic                  result_way,
  output logic [511:0]          result_line,
  output logic [1:0]            result_way_valid,
  output logic [1:0]            result_way_dirty,
  output logic [1:0][2:0]       result_way_level,
  output logic [1:0][8:0]       result_way_number,
  output logic                  result_lru_way,

  // write of a tag word, with or without its line
  input  logic                  write_valid,
  input  logic                  write_way,
  input  logic [2:0]            write_level,
  input  logic [8:0]            write_number,
  input  logic                  write_tag_valid,
  input  logic                  write_dirty,
  input  logic                  write_line_enable,
  input  logic [511:0]          write_line
);

  // ==========================================================================
  // Sets by level
  // ==========================================================================
  // L5 uses sets 0 to 31, L6 sets 32 to 63, L7 sets 56 to 63. An L6 node and
  // an L7 node of one path can meet in one set, which two ways hold.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [5:0] set_of(input logic [2:0] level, input logic [8:0] number);
    case (level)
      3'd5:    return {1'b0, number[4:0]};
      3'd6:    return {1'b1, number[4:0]};
      default: return {3'b111, number[2:0]};
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // tag word fields
  localparam int TAG_VALID      = 0;
  localparam int TAG_DIRTY      = 1;
  localparam int TAG_LEVEL_LSB  = 2;
  localparam int TAG_NUMBER_LSB = 5;

  // ==========================================================================
  // Tag clear after reset
  // ==========================================================================
  logic       clearing;
  logic [5:0] clear_set;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing  <= 1'b1;
      clear_set <= '0;
    end
    else if (clearing) begin
      clear_set <= clear_set + 6'd1;
      if (clear_set == 6'd63) begin
        clearing <= 1'b0;
      end
    end
  end

  assign ready = !clearing;

  // ==========================================================================
  // Macros
  // ==========================================================================
  logic [5:0]       access_set;
  logic [27:0]      tag_word;
  logic [1:0]       tag_enable;
  logic [1:0]       tag_write;
  logic [1:0]       data_enable;
  logic [1:0]       data_write;
  logic [1:0][27:0] tag_read;
  logic [1:0][511:0] data_read;

  always_comb begin
    tag_word                                 = '0;
    tag_word[TAG_VALID]                      = write_tag_valid;
    tag_word[TAG_DIRTY]                      = write_dirty;
    tag_word[TAG_LEVEL_LSB+:3]               = write_level;
    tag_word[TAG_NUMBER_LSB+:9]              = write_number;
    access_set                               = write_valid ? set_of(write_level, write_number)
                                                           : set_of(lookup_level, lookup_number);
    for (int way = 0; way < 2; way++) begin
      tag_enable[way]  = lookup_valid || (write_valid && write_way == way[0]);
      tag_write[way]   = write_valid && write_way == way[0];
      data_enable[way] = lookup_valid || (write_valid && write_line_enable && write_way == way[0]);
      data_write[way]  = write_valid && write_line_enable && write_way == way[0];
    end
    if (clearing) begin
      access_set  = clear_set;
      tag_word    = '0;
      tag_enable  = 2'b11;
      tag_write   = 2'b11;
      data_enable = 2'b00;
      data_write  = 2'b00;
    end
  end

  for (genvar way = 0; way < 2; way++) begin : g_way
    sram_tag_64x28 u_tag (
      .clk        (clk),
      .enable     (tag_enable[way]),
      .write      (tag_write[way]),
      .address    (access_set),
      .write_data (tag_word),
      .read_data  (tag_read[way])
    );

    sram_node_64x256 u_data_low (
      .clk        (clk),
      .enable     (data_enable[way]),
      .write      (data_write[way]),
      .address    (access_set),
      .write_data (write_line[255:0]),
      .read_data  (data_read[way][255:0])
    );

    sram_node_64x256 u_data_high (
      .clk        (clk),
      .enable     (data_enable[way]),
      .write      (data_write[way]),
      .address    (access_set),
      .write_data (write_line[511:256]),
      .read_data  (data_read[way][511:256])
    );
  end

  // ==========================================================================
  // Compare and select
  // ==========================================================================
  logic       read_pending;
  logic [2:0] read_level;
  logic [8:0] read_number;
  logic [5:0] read_set;
  logic [1:0] match;
  logic       hit_way;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end
    else begin
      read_pending <= lookup_valid && !write_valid && !clearing;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      read_level  <= lookup_level;
      read_number <= lookup_number;
      read_set    <= set_of(lookup_level, lookup_number);
    end
  end

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      match[way] = tag_read[way][TAG_VALID]
                && tag_read[way][TAG_LEVEL_LSB+:3] == read_level
                && tag_read[way][TAG_NUMBER_LSB+:9] == read_number;
    end
    hit_way = match[1];
  end

  // ==========================================================================
  // Pseudo-LRU, one bit a set naming the way to replace
  // ==========================================================================
  logic [63:0] replace_way;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replace_way <= '0;
    end
    else if (write_valid && write_tag_valid && !clearing) begin
      replace_way[set_of(write_level, write_number)] <= !write_way;
    end
    else if (read_pending && |match) begin
      replace_way[read_set] <= !hit_way;
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================
  // The walker takes the result into its own registers, so none are kept here.
  assign result_valid   = read_pending;
  assign result_hit     = |match;
  assign result_way     = hit_way;
  assign result_line    = data_read[hit_way];
  assign result_lru_way = replace_way[read_set];

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      result_way_valid[way]  = tag_read[way][TAG_VALID];
      result_way_dirty[way]  = tag_read[way][TAG_DIRTY];
      result_way_level[way]  = tag_read[way][TAG_LEVEL_LSB+:3];
      result_way_number[way] = tag_read[way][TAG_NUMBER_LSB+:9];
    end
  end

endmodule
