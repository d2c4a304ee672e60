# ------------------------------------------------------------------------------
# floorplan.tcl : slice outline from the synthesized area
# ------------------------------------------------------------------------------

# The outline is derived here and nowhere else. Every later script reads the
# die and core from the database.

set utilization 0.53
set aspect      1.5
set core_margin 1.08

# The width is 0.216 um more than a multiple of 0.432 um. That keeps the M5
# pins on the top's tracks when the top places the slice mirrored.
set width_grid   0.432
set width_offset 0.216

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]

# ------------------------------------------------------------------------------
# Cell and macro area
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# ------------------------------------------------------------------------------
# Die 1.5:1, core inset by the margin
# ------------------------------------------------------------------------------

# Start from the exact solution of (aspect * h + margin) * h = target for the
# core height h, then grow the die one row at a time until the core holds the
# target, so that utilization ends just under 53%.
set height [expr {(-$core_margin + sqrt($core_margin ** 2 + 4 * $aspect * $core_target)) / (2 * $aspect)}]
set die_height [expr {floor(($height + 2 * $core_margin) / $row_height) * $row_height}]
while 1 {
  set die_width [expr {round(($aspect * $die_height - $width_offset) / $width_grid) * $width_grid + $width_offset}]
  set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
  if {$core_area >= $core_target} {
    break
  }
  set die_height [expr {$die_height + $row_height}]
}

set die_width  [format %.3f $die_width]
set die_height [format %.3f $die_height]
set core_right [format %.3f [expr {$die_width - $core_margin}]]
set core_top   [format %.3f [expr {$die_height - $core_margin}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top] \
  -site      $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

puts [format "Slice outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $die_width $die_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
