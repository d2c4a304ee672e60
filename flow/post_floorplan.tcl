# ------------------------------------------------------------------------------
# post_floorplan.tcl : scan flops, then the level floorplan
# ------------------------------------------------------------------------------

# Scan flops go in first, so that the outline is sized for the cells that
# are placed.
source $::env(ITE_FLOW)/scan_swap.tcl
source $::env(FLOORPLAN_TCL)
