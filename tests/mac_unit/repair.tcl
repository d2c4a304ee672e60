# ----------------------------------------------------------------------------
# repair.tcl : fan-out repair and timing of the mac_unit netlist
# ----------------------------------------------------------------------------

# Flop outputs are outside the mapper's view, so their fan-out is left for
# the buffering pass here, as in the flow. Wires are not modelled.

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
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
# Repair
# ============================================================================
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *DFFHQx4*}
# Wires are taken as free, with a token RC so that the repair can run
set_wire_rc -signal -resistance 1e-6 -capacitance 1e-6
set_wire_rc -clock -resistance 1e-6 -capacitance 1e-6
repair_design
repair_timing -setup

# ============================================================================
# Reports
# ============================================================================
report_checks -path_delay max -group_path_count 1 -digits 1 -fields {fanout cap slew}
report_wns
report_tns
report_design_area
puts "instances [llength [get_cells *]]"
