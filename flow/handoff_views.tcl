# ------------------------------------------------------------------------------
# handoff_views.tcl : hand-off views of one level's routed database
# ------------------------------------------------------------------------------

# HANDOFF_STEP picks the session: layout (abstract, netlist and the DEF that
# the GDS is streamed from), mode (the SDC of the mode in SIGNOFF_MODE) or
# corner (parasitics and timing model of the one corner in CORNERS).
set step    $::env(HANDOFF_STEP)
set design  $::env(DESIGN_NAME)
set views   $::env(HANDOFF_DIR)
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# Port driver, port load or derate of every cell and net
proc port_context {line} {
  if {[regexp {^(set_driving_cell|set_load) } $line]} {
    return 1
  }
  return [expr {[regexp {^set_timing_derate } $line] && ![string match {*\[get_*} $line]}]
}

if {$step eq "layout"} {
  # ============================================================================
  # Abstract, netlist and DEF
  # ============================================================================
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v

  # As in the flow's final report, the DEF for the GDS has no routing
  # obstructions.
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $::env(RESULTS_DIR)/6_final.def

} elseif {$step eq "mode"} {
  # ============================================================================
  # SDC of one mode
  # ============================================================================
  # Port budgets are read against the built tree at every loaded corner, and
  # the SDC is written out with the reference registers that they chose.
  set mode $::env(SIGNOFF_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/${design}_$mode.sdc

} elseif {$step eq "corner"} {
  # ============================================================================
  # Parasitics and timing model of one corner
  # ============================================================================
  # The model takes the func SDC as written, less its port drivers, port
  # loads and global derates, which the level that places the model applies
  # itself (ITE_VIEW drops the same in the partition's flow views).
  set corner [lindex $::env(CORNERS) 0]
  set func_sdc $views/${design}_func.sdc
  if {![file exists $func_sdc]} {
    error "handoff: $func_sdc missing, the timing model reads the func SDC"
  }
  set work $::env(RESULTS_DIR)
  set model_sdc $work/${design}_${corner}_model.sdc
  set func_file [open $func_sdc r]
  set model_file [open $model_sdc w]
  set dropped 0
  foreach line [split [read $func_file] "\n"] {
    if {[port_context $line]} {
      if {[string index $line end] eq "\\"} {
        error "handoff: $func_sdc continues a dropped line: $line"
      }
      incr dropped
    } else {
      puts $model_file $line
    }
  }
  close $func_file
  close $model_file
  puts "handoff: $dropped driver, load and global derate lines left out of $model_sdc"

  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  # Extraction as in the flow's final report
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${design}_$corner.spef

  # The model adds the top's source latency itself
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

  # Constraints the model was made with
  set check_sdc $work/${design}_${corner}_check.sdc
  write_sdc -no_timestamp $check_sdc
  set check_file [open $check_sdc r]
  set kept 0
  foreach line [split [read $check_file] "\n"] {
    incr kept [port_context $line]
  }
  close $check_file
  if {$kept} {
    error "handoff: $kept driver, load or global derate lines remain in $check_sdc"
  }

} else {
  error "handoff: unknown HANDOFF_STEP '$step'"
}
