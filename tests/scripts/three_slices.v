// ----------------------------------------------------------------------------
// three_slices.v : top netlist with a slice missing
// ----------------------------------------------------------------------------

module ite (
  input  wire clk_core,
  input  wire rst_core_n
);

  ite_slice u_slice0 (.clk_core(clk_core), .rst_core_n(rst_core_n));
  ite_slice u_slice1 (.clk_core(clk_core), .rst_core_n(rst_core_n));
  ite_slice u_slice2 (.clk_core(clk_core), .rst_core_n(rst_core_n));

endmodule
