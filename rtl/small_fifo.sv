// ----------------------------------------------------------------------------
// small_fifo.sv : flop FIFO for short control queues
// ----------------------------------------------------------------------------
module small_fifo #(
  parameter int WIDTH      = 2,
  parameter int INDEX_BITS = 2
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty,
  output logic             full
);

  localparam int DEPTH = 1 << INDEX_BITS;

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0] read_pointer;

  assign empty    = write_pointer == read_pointer;
  assign full     = write_pointer == {~read_pointer[INDEX_BITS], read_pointer[INDEX_BITS-1:0]};
  assign pop_data = storage[read_pointer[INDEX_BITS-1:0]];

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer[INDEX_BITS-1:0]] <= push_data;
    end
  end

endmodule
