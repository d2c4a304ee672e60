# ------------------------------------------------------------------------------
# reset_clear_slow.sdc : partition constraints with a slow reset synchronizer
# ------------------------------------------------------------------------------

# Read from the project's root. The synchronizer's output flop is derated
# twentyfold, which makes its clear to output longer than a core period on
# its own, so check_reset_path.tcl must fail on it.
source constraints/ite_slice.sdc
set_timing_derate -late 20 -cell_delay [get_cells u_reset_sync/reset_out_n*]
