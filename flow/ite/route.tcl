# ------------------------------------------------------------------------------
# route.tcl : ite global route layer settings
# ------------------------------------------------------------------------------

# The band's west-east buses load the horizontal layers, while M5 and M7 stay
# nearly empty (12% and 1% used in a trial on the placed top). With 10% of
# the horizontal tracks held back, 272 gcells still overflowed after 15
# congestion iterations, all over and around the east node cache pair, so
# M4 and M6 give the global router every track and M2 keeps 5% for pin
# access.
set_global_routing_layer_adjustment M2 0.05
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0
