# ------------------------------------------------------------------------------
# macros.tcl : slice row and node cache placement
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set die_top     [expr {[$die yMax] / double($dbu)}]

# Keep-out around every macro, also read by taps.tcl and the floorplan check
set halo 2.16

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
# Slices along the north edge
# ------------------------------------------------------------------------------

# Each slice is found by the host port that it serves. The two eastern slices
# are mirrored, so that every slice's crypto and lock pins face the arbiter
# and the lock table at the centre.
set slices {}
foreach host {0 1 2 3} {
  set net [[$block findBTerm "host${host}_req_valid"] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "ite_slice"} {
      lappend slices [$iterm getInst]
    }
  }
}
if {[llength $slices] != 4} {
  error "expected 4 ite_slice instances on the host ports, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set slice_pitch  [[odb::dbDoubleProperty_find $block slice_pitch] getValue]
set column_grid  [[odb::dbDoubleProperty_find $block column_grid] getValue]
set host_strip   [[odb::dbDoubleProperty_find $block host_strip] getValue]
set row_width    [expr {3 * $slice_pitch + $slice_width}]
set slice_left   [snap [expr {($core_left + $core_right - $row_width) / 2}] $column_grid]
set slice_y      [format %.3f [expr {floor(($die_top - $host_strip - $slice_height) / 0.27) * 0.27}]]

foreach host {0 1 2 3} orientation {R0 R0 MY MY} {
  set x [format %.3f [expr {$slice_left + $host * $slice_pitch}]]
  place_with_halo [lindex $slices $host] $x $slice_y $orientation $halo
}

# ------------------------------------------------------------------------------
# Node cache along the south edge
# ------------------------------------------------------------------------------

# Each way's two data SRAMs stand back to back, so that every SRAM's pin edge
# faces open band. Their M4 pins then escape sideways on the horizontal
# layers. Facing pairs would push the 1,000 data pins of a way through one
# channel, and a 10 um channel overflowed at global routing. The tag SRAMs
# stand next to the centre with their pins towards it, and the gap at the
# centre holds the crypto arbiter, the register port and the clock entry.
# Two other layouts routed worse in trial global routes of the placed top
# with no tracks held back on M4 and M6 (five iterations): 40 um escapes
# overflowed after the tree, and every SRAM facing the centre, with 25 um
# channels, overflowed 629 where this one overflowed none.
set data [instances_of fakeram7_64x256]
set tags [instances_of fakeram7_64x28]
if {[llength $data] != 4 || [llength $tags] != 2} {
  error "expected 4 fakeram7_64x256 and 2 fakeram7_64x28, found [llength $data] and [llength $tags]"
}
set data_width [expr {[[[lindex $data 0] getMaster] getWidth] / double($dbu)}]
set tag_width  [expr {[[[lindex $tags 0] getMaster] getWidth] / double($dbu)}]
set centre_gap 40.0
set escape     20.0

set centre [expr {($core_left + $core_right) / 2}]
set sram_y [expr {ceil($core_bottom / $grid_y) * $grid_y}]

set tag_west   [snap [expr {$centre - $centre_gap / 2 - $tag_width}] $grid_x]
set tag_east   [snap [expr {$centre + $centre_gap / 2}] $grid_x]
set way0_inner [snap [expr {$tag_west - $escape - $data_width}] $grid_x]
set way0_outer [snap [expr {$way0_inner - 2 * $halo - $data_width}] $grid_x]
set way1_inner [snap [expr {$tag_east + $tag_width + $escape}] $grid_x]
set way1_outer [snap [expr {$way1_inner + $data_width + 2 * $halo}] $grid_x]

place_with_halo [lindex $data 0] $way0_outer $sram_y R0 $halo
place_with_halo [lindex $data 1] $way0_inner $sram_y MY $halo
place_with_halo [lindex $data 2] $way1_inner $sram_y R0 $halo
place_with_halo [lindex $data 3] $way1_outer $sram_y MY $halo
place_with_halo [lindex $tags 0] $tag_west $sram_y MY $halo
place_with_halo [lindex $tags 1] $tag_east $sram_y R0 $halo

foreach inst [concat $slices $data $tags] {
  set box [$inst getBBox]
  puts [format "Macro %-40s %-4s (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
