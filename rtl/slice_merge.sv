// ----------------------------------------------------------------------------
// slice_merge.sv : node line register and counter increment
// ----------------------------------------------------------------------------
module slice_merge (
  input  logic         clk,
  input  logic         scan_en,

  // line loads
  input  logic         load_sram,
  input  logic [511:0] sram_line,
  input  logic         load_low,
  input  logic         load_high,
  input  logic [255:0] beat_data,
  input  logic         insert_counter,
  input  logic         insert_all,
  input  logic         insert_mac,
  input  logic [63:0]  mac_value,
  input  logic [2:0]   counter_index,

  // counter register
  input  logic         extract,
  input  logic         increment,
  input  logic         load_counter,
  input  logic [55:0]  counter_value,
  output logic [55:0]  counter,
  output logic [55:0]  selected_counter,

  // views of the line
  output logic [511:0] line,
  input  logic [2:0]   word_index,
  output logic [63:0]  word
);

  // ==========================================================================
  // Line register
  // ==========================================================================
  // Ten segments split at every counter and at the beat boundary, so that an
  // insert or a half load clocks only the bits it changes. An insert takes
  // the replicated counter, and the segment's gate picks the field.
  localparam int SEGMENTS = 10;
  localparam int SEGMENT_LSB   [SEGMENTS] = '{0, 56, 112, 168, 224, 256, 280, 336, 392, 448};
  localparam int SEGMENT_MSB   [SEGMENTS] = '{55, 111, 167, 223, 255, 279, 335, 391, 447, 511};
  localparam int SEGMENT_FIELD [SEGMENTS] = '{0, 1, 2, 3, 4, 4, 5, 6, 7, 8};

  logic [511:0] line_next;
  logic [511:0] insert_value;

  assign insert_value = {mac_value, {8{counter}}};

  // one-hot source select, so that each bit maps to one AND-OR cell
  logic select_beat;
  logic select_insert;

  assign select_beat   = !load_sram && (load_low || load_high);
  assign select_insert = !load_sram && !(load_low || load_high);
  assign line_next     = ({512{load_sram}} & sram_line)
                       | ({512{select_beat}} & {beat_data, beat_data})
                       | ({512{select_insert}} & insert_value);

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    localparam int LSB   = SEGMENT_LSB[segment];
    localparam int MSB   = SEGMENT_MSB[segment];
    localparam int FIELD = SEGMENT_FIELD[segment];

    logic field_insert;
    logic enable;
    logic gated_clk;

    if (FIELD == 8) begin : g_mac
      assign field_insert = insert_mac;
    end
    else begin : g_counter
      assign field_insert = insert_counter && counter_index == 3'(FIELD);
    end

    assign enable = load_sram
                 || insert_all
                 || field_insert
                 || (load_low  && MSB < 256)
                 || (load_high && LSB >= 256);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [MSB-LSB:0] bits;

    always_ff @(posedge gated_clk) begin
      bits <= line_next[MSB:LSB];
    end

    assign line[MSB:LSB] = bits;
  end

  // ==========================================================================
  // Counter register
  // ==========================================================================
  logic [2:0]  selected_index;
  logic        counter_enable;
  logic        counter_clk;

  // The walker never extracts a counter while the MAC reads the line, so
  // both share one selector.
  assign selected_index   = extract ? counter_index : word_index;
  assign selected_counter = line[56*selected_index +: 56];
  assign counter_enable   = extract || increment || load_counter;

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (extract) begin
      counter <= selected_counter;
    end
    else if (load_counter) begin
      counter <= counter_value;
    end
    else begin
      counter <= counter + 1'b1;
    end
  end

  // ==========================================================================
  // Words for the MAC
  // ==========================================================================
  assign word = {8'd0, selected_counter};

endmodule
