# ------------------------------------------------------------------------------
# sram_clock_late.sdc : partition constraints with one SRAM clocked late
# ------------------------------------------------------------------------------

# Read from the project's root. The clock buffer that drives the first SRAM
# is derated twentyfold, which puts that SRAM far behind every other sink, so
# the skew over all sinks in check_clock_tree.tcl must fail.
source constraints/ite_slice.sdc
set sram [lindex [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] 0]
set sram_net [get_nets -of_objects [get_pins [get_full_name $sram]/clk]]
set tree_driver [get_pins -of_objects $sram_net -filter "direction == output"]
set_timing_derate -early 20 -cell_delay [get_cells -of_objects $tree_driver]
set_timing_derate -late  20 -cell_delay [get_cells -of_objects $tree_driver]
