# ------------------------------------------------------------------------------
# pre_resize.tcl : the top's wire model, then the spares and scan chains
# ------------------------------------------------------------------------------

# The resize step estimates every net from placement, so it takes the top's
# measured wire model first (flow/ite/rc.tcl).
source $::env(DESIGN_DIR)/level_rc.tcl
source $::env(ITE_FLOW)/pre_resize.tcl
