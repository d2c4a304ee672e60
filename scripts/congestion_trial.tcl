# ------------------------------------------------------------------------------
# congestion_trial.tcl : global route of a placed level, for its congestion
# ------------------------------------------------------------------------------

# Runs as an ORFS run step (RUN_SCRIPT) on the level's 3_place.odb. The
# overflow is what a later global route after the tree would meet, less the
# clock nets. TRIAL_OUT names the congestion report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -congestion_report_file $::env(TRIAL_OUT) -allow_congestion -congestion_iterations $::env(TRIAL_ITERATIONS) -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
