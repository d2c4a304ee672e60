# ------------------------------------------------------------------------------
# macros.tcl : slice data and tag SRAM placement
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Keep-out around every macro, also read by taps.tcl and the floorplan check
set halo 2.16

# Origins snap to 2.16 um in y, a whole number of rows and of M4 tracks, so
# that the SRAMs' M4 pins stay on track.
set grid_x 0.054
set grid_y 2.16

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc snap {value grid} {
  return [format %.3f [expr {round($value / $grid) * $grid}]]
}

proc place_with_halo {inst x y orientation halo} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  # An instance halo holds the keep-out widths on each side, not a rectangle
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# ------------------------------------------------------------------------------
# Line data SRAMs
# ------------------------------------------------------------------------------

# Two facing pairs, one at each end of the slice. The west SRAM of a pair is
# mirrored so that both pin edges face the channel between them, which holds
# that pair's read and write registers.
set data [instances_of fakeram_256x128]
if {[llength $data] != 4} {
  error "expected 4 fakeram_256x128, found [llength $data]"
}
set data_master [[lindex $data 0] getMaster]
set data_width  [expr {[$data_master getWidth] / double($dbu)}]
set data_height [expr {[$data_master getHeight] / double($dbu)}]
set data_channel 13.0

set data_y [snap [expr {($core_bottom + $core_top - $data_height) / 2}] $grid_y]
set west_outer [snap $core_left $grid_x]
set west_inner [snap [expr {$west_outer + $data_width + $data_channel}] $grid_x]
set east_outer [expr {floor(($core_right - $data_width) / $grid_x) * $grid_x}]
set east_inner [snap [expr {$east_outer - $data_channel - $data_width}] $grid_x]

place_with_halo [lindex $data 0] $west_outer $data_y MY $halo
place_with_halo [lindex $data 1] $west_inner $data_y R0 $halo
place_with_halo [lindex $data 2] $east_inner $data_y MY $halo
place_with_halo [lindex $data 3] $east_outer $data_y R0 $halo

# ------------------------------------------------------------------------------
# Tag SRAMs
# ------------------------------------------------------------------------------

# Two rows of two below the host request registers at the north edge, pins
# facing a central channel where the way compare sits. The rows stand close
# enough for their keep-outs to overlap, which leaves no sliver of rows.
set tags [instances_of fakeram7_64x28]
if {[llength $tags] != 4} {
  error "expected 4 fakeram7_64x28, found [llength $tags]"
}
set tag_master [[lindex $tags 0] getMaster]
set tag_width  [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
set tag_channel   6.48
set request_depth 8.64

set centre   [expr {($core_left + $core_right) / 2}]
set tag_west [snap [expr {$centre - $tag_channel / 2 - $tag_width}] $grid_x]
set tag_east [snap [expr {$centre + $tag_channel / 2}] $grid_x]
set tag_upper [expr {floor(($core_top - $request_depth - $tag_height) / $grid_y) * $grid_y}]
set tag_lower [expr {$tag_upper - $grid_y * floor(($tag_height + 2 * $halo) / $grid_y)}]

place_with_halo [lindex $tags 0] $tag_west $tag_upper MY $halo
place_with_halo [lindex $tags 1] $tag_east $tag_upper R0 $halo
place_with_halo [lindex $tags 2] $tag_west $tag_lower MY $halo
place_with_halo [lindex $tags 3] $tag_east $tag_lower R0 $halo

foreach inst [concat $data $tags] {
  set box [$inst getBBox]
  puts [format "Macro %-40s %-4s (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
