# ------------------------------------------------------------------------------
# post_place.tcl : supplies of the cells that placement added
# ------------------------------------------------------------------------------

# Port buffers, repair buffers and scan buffers come after the grid, and the
# flow joins them to the supplies only at its final report.
global_connect
