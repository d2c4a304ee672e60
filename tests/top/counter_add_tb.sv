// ----------------------------------------------------------------------------
// counter_add_tb.sv : random and carry-boundary check of counter_add
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module counter_add_tb;

  logic [55:0] value;
  logic [3:0]  addend;
  logic [55:0] sum;
  int          passed = 0;
  int          failed = 0;

  counter_add dut (
    .value  (value),
    .addend (addend),
    .sum    (sum)
  );

  initial begin
    for (int trial = 0; trial < 100000; trial++) begin
      value  = {$urandom, $urandom};
      addend = 4'($urandom);
      // long runs of ones above a random point
      if (trial % 3 == 0) begin
        value = value | ~((56'd1 << $urandom_range(0, 55)) - 56'd1);
      end
      if (trial % 5 == 0) begin
        value = (56'd1 << $urandom_range(0, 55)) - 56'($urandom_range(1, 16));
      end
      #1;
      if (sum == value + 56'(addend)) begin
        passed++;
      end
      else begin
        failed++;
        if (failed < 5) begin
          $display("FAIL %h + %h gave %h", value, addend, sum);
        end
      end
    end
    $finish(0);
  end

  final begin
    $display("%0d passed, %0d failed", passed, failed);
  end

endmodule
