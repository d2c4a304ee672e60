# ------------------------------------------------------------------------------
# taps.tcl : row cutting and well taps around the macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Rows are cut by the keep-out that macros.tcl left on each macro
set halo 0
foreach inst [$block getInsts] {
  set keep_out [$inst getHalo]
  if {[$inst isBlock] && $keep_out ne "NULL"} {
    set halo [expr {max($halo, [$keep_out xMin], [$keep_out yMin], [$keep_out xMax], [$keep_out yMax])}]
  }
}
set halo [expr {$halo / double($dbu)}]

# The rows in a channel between facing SRAMs are short but hold the logic at
# the SRAM pins, so they are kept and tapped like any other row.
tapcell \
  -distance         25 \
  -tapcell_master   $::env(TAP_CELL_NAME) \
  -endcap_master    $::env(TAP_CELL_NAME) \
  -halo_width_x     $halo \
  -halo_width_y     $halo \
  -row_min_width    2.0
