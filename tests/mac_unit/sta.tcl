# ----------------------------------------------------------------------------
# sta.tcl : wire-free timing estimate of the mac_unit netlist
# ----------------------------------------------------------------------------

foreach lib [glob $::env(LIB_DIR)/*.lib] {
  read_liberty $lib
}
read_verilog $::env(OUT_DIR)/mac_unit.v
link_design mac_unit

# ============================================================================
# Clock and interface
# ============================================================================
create_clock -name clk_core -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_timing_derate -late 1.05
set_input_delay 0 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk_core [all_outputs]
set_load 2 [all_outputs]

# ============================================================================
# Reports
# ============================================================================
report_checks -path_delay max -group_path_count 1 -digits 1 -fields {fanout cap slew}
report_wns
report_tns
