# ------------------------------------------------------------------------------
# route.tcl : ite global route layer settings
# ------------------------------------------------------------------------------

# The band's west to east buses load the horizontal layers, while M5 and M7
# stay nearly empty. M4 and M6 give the global router every track, since
# the band's sparse grid leaves them nearly free of via stacks. M2 keeps a
# quarter of its tracks for pin access: with 5% held back, M2 took 56% of
# the violations of the first detailed route pass.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0

# The repair after the global route estimates with the top's wire model.
source $::env(DESIGN_DIR)/level_rc.tcl

# The repair's legalization keeps the lock table's padding.
source $::env(DESIGN_DIR)/padding.tcl
source $::env(DESIGN_DIR)/repair.tcl
