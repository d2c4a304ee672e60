# ------------------------------------------------------------------------------
# report_paths.tcl : worst placed paths at the slow corner
# ------------------------------------------------------------------------------

# Runs in the flow's environment (make run), on the level's placed database.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_paths.rpt
# The slow corner is the first of the flow's CORNERS
set corner [lindex $::env(CORNERS) 0]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -corner $corner -format end > $report
report_checks -path_delay max -group_path_count 3 -corner $corner -fields {fanout} >> $report
puts "wrote $report"
