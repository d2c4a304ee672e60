# ------------------------------------------------------------------------------
# write_views.tcl : partition abstract and one corner's timing view
# ------------------------------------------------------------------------------

# Runs with one corner in CORNERS and ITE_VIEW set, so the SDC leaves out the
# port drivers and loads that the top supplies itself. VIEW_STAGE is place
# for the early views of a placed partition, or final for the routed one.
set view_corner [lindex $::env(CORNERS) 0]
set view_stage $::env(VIEW_STAGE)
set views $::env(WORK_HOME)/views
if {$view_stage ne "final"} {
  set views $::env(WORK_HOME)/views_$view_stage
}
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

if {$view_stage eq "final"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} elseif {$view_stage eq "tree"} {
  # The partition after its tree and global route, so that the top can build
  # its own tree before the partition's detailed route ends
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "views: no global routes in the database ($message), parasitics from placement"
    estimate_parasitics -placement
  }
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The model adds the top's source latency itself
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ite_slice_$view_corner $views/ite_slice_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $views/ite_slice.lef
