# ------------------------------------------------------------------------------
# pre_cts.tcl : clock wire model and the level's own tree settings
# ------------------------------------------------------------------------------

source $::env(ITE_FLOW)/clock_tree.tcl

# The platform's clock wire is 51 ohm/um. The tree is routed on M5 (19).
set_wire_rc -clock -layer M5

source $::env(DESIGN_DIR)/clock.tcl
