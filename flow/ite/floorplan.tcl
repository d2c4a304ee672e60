# ------------------------------------------------------------------------------
# floorplan.tcl : top outline from the slice outline
# ------------------------------------------------------------------------------

# The slice outline comes from its LEF, so the top follows the slice. Every
# later script reads the die and core from the database.

set slice_count  4
set slice_gap    10.0
set host_strip   5.0
set band_height  90.0
set side_margin  8.0
set core_margin  1.08

# Slice origins stand on a 0.432 um grid, a whole number of sites and of M5
# tracks, so that the slices' M5 pins fall on the top's tracks.
set column_grid  0.432

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set slice_master NULL
foreach library [[ord::get_db] getLibs] {
  if {[$library findMaster ite_slice] ne "NULL"} {
    set slice_master [$library findMaster ite_slice]
  }
  if {[$library findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$library findSite $::env(PLACE_SITE)]
  }
}
if {$slice_master eq "NULL"} {
  error "no ite_slice LEF loaded"
}
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set row_height   [expr {[$site getHeight] / double($dbu)}]

# ------------------------------------------------------------------------------
# Die: slices in a row under the host strip, south band below them
# ------------------------------------------------------------------------------

set slice_pitch [expr {round(($slice_width + $slice_gap) / $column_grid) * $column_grid}]
set die_width   [expr {ceil((2 * $side_margin + ($slice_count - 1) * $slice_pitch + $slice_width) \
                       / $column_grid) * $column_grid}]
set die_height  [expr {ceil(($core_margin + $band_height + $slice_height + $host_strip) \
                       / $row_height) * $row_height}]

set die_width  [format %.3f $die_width]
set die_height [format %.3f $die_height]
set core_right [format %.3f [expr {$die_width - $core_margin}]]
set core_top   [format %.3f [expr {$die_height - $core_margin}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top] \
  -site      $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# The row of slices is placed by macros.tcl from these figures
odb::dbDoubleProperty_create $block slice_pitch $slice_pitch
odb::dbDoubleProperty_create $block column_grid $column_grid
odb::dbDoubleProperty_create $block host_strip  $host_strip

puts [format "Top outline %.3f x %.3f um from slices of %.3f x %.3f um at a pitch of %.3f um" \
  $die_width $die_height $slice_width $slice_height $slice_pitch]
