# ------------------------------------------------------------------------------
# pre_resize.tcl : top spare cells, then scan chains
# ------------------------------------------------------------------------------

# The spares go in first, so that their flops join the top's own chains.
source $::env(ITE_FLOW)/spares.tcl
source $::env(ITE_FLOW)/scan_stitch.tcl
