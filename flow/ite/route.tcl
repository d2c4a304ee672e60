# ------------------------------------------------------------------------------
# route.tcl : ite global route layer settings
# ------------------------------------------------------------------------------

# The band's west-east buses load the horizontal layers, while M5 and M7 stay
# nearly empty (12% and 1% used in a trial on the placed top). The horizontal
# layers keep 10% of their tracks back for the detailed router instead of the
# platform's 25%.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10
