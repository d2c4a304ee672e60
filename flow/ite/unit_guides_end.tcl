# ------------------------------------------------------------------------------
# unit_guides_end.tcl : the units' placement regions come off
# ------------------------------------------------------------------------------

# Sourced after the global placement (POST_GLOBAL_PLACE_TCL). The legalizer
# also keeps every other cell out of a region, so the regions of
# unit_guides.tcl serve the global placer only, and the clock tree's and
# the repairs' buffers may stand anywhere.
set block [ord::get_db_block]
foreach name {mac_guide lock_guide} {
  set group [$block findGroup $name]
  if {$group eq "NULL"} {
    error "unit_guides_end.tcl: no $name group"
  }
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
puts "unit_guides_end.tcl: the MAC unit's and the lock table's regions removed"
