// ----------------------------------------------------------------------------
// chain_stage.sv : round-robin merge stage with a short queue
// ----------------------------------------------------------------------------

module chain_stage #(
  parameter int INPUTS     = 2,
  parameter int WIDTH      = 8,
  parameter int DEPTH      = 2,
  parameter bit HOLD_PAIRS = 1'b0
) (
  input  logic                         clk,
  input  logic                         reset_n,

  // inputs, each with its requester number
  input  logic [INPUTS-1:0]            in_valid,
  output logic [INPUTS-1:0]            in_ready,
  input  logic [INPUTS-1:0][WIDTH-1:0] in_data,
  input  logic [INPUTS-1:0][2:0]       in_source,
  input  logic [INPUTS-1:0]            in_pair_first,
  input  logic                         in_enable,

  // output
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [WIDTH-1:0]             out_data,
  output logic [2:0]                   out_source,
  output logic                         out_pair_first
);

  localparam int INDEX_BITS = INPUTS > 1 ? $clog2(INPUTS) : 1;

  // ==========================================================================
  // Queue state
  // ==========================================================================
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic [DEPTH-1:0][2:0]       entry_source;
  logic [DEPTH-1:0]            entry_pair_first;

  logic [2:0]            last_source;
  logic                  locked;
  logic [INDEX_BITS-1:0] locked_input;

  // ==========================================================================
  // Pick
  // ==========================================================================
  // The input whose requester comes first after the last one served wins, so
  // every requester behind the stage gets an equal share under full load.
  logic                  space;
  logic                  pick_valid;
  logic [INDEX_BITS-1:0] pick;
  logic [2:0]            pick_distance;
  logic [2:0]            distance;
  logic                  push;
  logic [WIDTH-1:0]      push_data;
  logic [2:0]            push_source;
  logic                  push_pair_first;
  logic                  pop;

  assign space = !entry_valid[DEPTH-1] && in_enable;

  always_comb begin
    pick_valid    = 1'b0;
    pick          = '0;
    pick_distance = '1;
    distance      = '0;
    for (int index = 0; index < INPUTS; index++) begin
      distance = in_source[index] - last_source - 3'd1;
      if (in_valid[index] && (!pick_valid || distance < pick_distance)) begin
        pick_valid    = 1'b1;
        pick          = INDEX_BITS'(index);
        pick_distance = distance;
      end
    end
    if (locked) begin
      pick_valid = in_valid[locked_input];
      pick       = locked_input;
    end
  end

  always_comb begin
    in_ready = '0;
    if (space && pick_valid) begin
      in_ready[pick] = 1'b1;
    end
  end

  assign push            = space && pick_valid;
  assign push_data       = in_data[pick];
  assign push_source     = in_source[pick];
  assign push_pair_first = in_pair_first[pick];

  // ==========================================================================
  // Arbitration state
  // ==========================================================================
  // A pair (a write's two beats) holds the pick until its second beat passes.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_source  <= 3'd7;
      locked       <= 1'b0;
      locked_input <= '0;
    end
    else if (push) begin
      last_source  <= push_source;
      locked       <= push_pair_first;
      locked_input <= pick;
    end
  end

  // ==========================================================================
  // Shift queue
  // ==========================================================================
  // With HOLD_PAIRS the first beat of a pair is shown only once its second
  // beat is queued behind it, so the two leave back to back.
  logic [DEPTH-1:0] kept_valid;
  logic [DEPTH-1:0] push_slot;

  assign out_valid      = entry_valid[0] && !(HOLD_PAIRS && entry_pair_first[0] && !entry_valid[1]);
  assign out_data       = entry_data[0];
  assign out_source     = entry_source[0];
  assign out_pair_first = entry_pair_first[0];
  assign pop            = out_valid && out_ready;

  always_comb begin
    kept_valid = pop ? (entry_valid >> 1) : entry_valid;
    push_slot  = '0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (!kept_valid[slot]) begin
        push_slot       = '0;
        push_slot[slot] = push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end
    else begin
      entry_valid <= kept_valid | push_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push_slot[slot]) begin
        entry_data[slot]       <= push_data;
        entry_source[slot]     <= push_source;
        entry_pair_first[slot] <= push_pair_first;
      end
      else if (pop && slot < DEPTH - 1) begin
        entry_data[slot]       <= entry_data[slot+1];
        entry_source[slot]     <= entry_source[slot+1];
        entry_pair_first[slot] <= entry_pair_first[slot+1];
      end
    end
  end

endmodule
