# ------------------------------------------------------------------------------
# post_cts.tcl : SRAMs onto the tree, then repair on the built tree
# ------------------------------------------------------------------------------

if {[info procs clock_tree_level_after] ne ""} {
  clock_tree_level_after
}
clock_tree_hang_srams
global_connect

# Port budgets follow the built tree, so the constraints are read again now
# that the clocks are propagated. The flow's own repair after the tree is
# skipped for the same reason.
set ::clock_tree_built 1
read_sdc $::env(ITE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
