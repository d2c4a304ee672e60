# ------------------------------------------------------------------------------
# unit_guides.tcl : MAC unit and lock table regions for global placement
# ------------------------------------------------------------------------------

# Sourced before the global placement (PRE_GLOBAL_PLACE_TCL). The MAC unit's
# nets go to the shared walker (about 220) and the register port (about 110)
# at the band's centre, yet in the ninth pass the placer pushed it east over
# the way-1 data SRAMs (x 412 to 517 um) and the lock table took its place.
# Their nets then crossed the SRAM column, where only M6 runs west to east,
# and the global route overflowed 3,519 at its fifth iteration. Each unit
# gets a region where the eighth pass placed it, whose route converged. The
# global placer keeps every other cell out of a region, so a region for the
# MAC unit alone pushed the shared walker east into the SRAM's pin channel
# and the lock table west above the way-0 SRAMs. unit_guides_end.tcl removes
# both regions before legalization.
# The timing-driven placement estimates nets with the top's wire model.
source $::env(DESIGN_DIR)/level_rc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Reference: the way-1 data SRAM at the column's west edge
set sram NULL
foreach inst [$block getInsts] {
  if {[string match {u_node_cache/g_way*1*.u_data_high/u_macro} [$inst getName]]} {
    set sram $inst
  }
}
if {$sram eq "NULL"} {
  error "unit_guides.tcl: no way-1 data SRAM (u_node_cache/g_way\[1\].u_data_high/u_macro)"
}
set sram_box [$sram getBBox]
set halo     [[$sram getHalo] xMin]
set column   [expr {([$sram_box xMin] - $halo) / double($dbu)}]
set sram_top [expr {([$sram_box yMax] + $halo) / double($dbu)}]

# Regions as offsets in um from the column's keep-out edge and the SRAMs'
# top. Each holds its unit's cells at about 45% of its area, below the
# placement density, so that the timing-driven buffers also fit.
#  name        cells             west    east  height
set guides {
  {mac_guide   u_mac_unit/*     -43.0    17.0    26.0}
  {lock_guide  u_lock_table/*    19.0   112.0    26.0}
}
foreach guide $guides {
  lassign $guide name pattern west east height
  set box [list [expr {round(($column + $west) * $dbu)}] [expr {round($sram_top * $dbu)}] \
                [expr {round(($column + $east) * $dbu)}] [expr {round(($sram_top + $height) * $dbu)}]]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
    }
  }
  if {[llength [$group getInsts]] == 0} {
    error "unit_guides.tcl: no cells match $pattern"
  }
  puts [format "unit_guides.tcl: %d cells of %s in (%.3f %.3f) (%.3f %.3f) um" \
    [llength [$group getInsts]] $pattern {*}[lmap value $box {expr {$value / double($dbu)}}]]
}
