// ----------------------------------------------------------------------------
// root_node.sv : root counters of the tree
// ----------------------------------------------------------------------------

module root_node
  import ite_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic [2:0]              read_index,
  output logic [COUNTER_BITS-1:0] read_counter,
  input  logic                    write_valid,
  input  logic [2:0]              write_index,
  input  logic [COUNTER_BITS-1:0] write_counter
);

  logic [7:0][COUNTER_BITS-1:0] counter;

  // A zero root makes the whole tree unwritten after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counter <= '0;
    end
    else if (write_valid) begin
      counter[write_index] <= write_counter;
    end
  end

  assign read_counter = counter[read_index];

endmodule
