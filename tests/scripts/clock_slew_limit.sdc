# ------------------------------------------------------------------------------
# clock_slew_limit.sdc : partition constraints with a 20 ps clock slew limit
# ------------------------------------------------------------------------------

# Read from the project's root. No tree in the kit reaches 20 ps at every
# pin, so check_clock_tree.tcl must fail on it.
source constraints/ite_slice.sdc
set_max_transition 20 -clock_path [get_clocks clk_core]
