# ------------------------------------------------------------------------------
# lock_room.tcl : a lower placement density over the lock table's area
# ------------------------------------------------------------------------------

# Sourced before the global placement (PRE_GLOBAL_PLACE_TCL); lock_room_end.tcl
# takes the blockage off after it. In the third and fourth passes the placer
# packed the lock table's 6,571 cells into x 469 to 537 um and y 51 to 75 um
# (5 to 95% of them), above and east of the way-1 data SRAM whose pin edge
# faces east, at the placer's target density (44 to 57% of each 10 um bin
# was cells). Every violation left by the detailed router stood there,
# between the lock table's own nets, while regions of the band as dense in
# cells but of two-input gates routed clean. A partial placement blockage
# holds a share of its area as taken in the global placer's density, so the
# lock table and its neighbours there spread over a larger area. The box is
# taken from the way-1 data SRAM that the lock table sits on: 46 um west to
# 44 um east of its pin edge, from 11 um below its top to the slices' edge.
# A box reaching only 46 um west of that edge moved the lock table 30 um west
# (x 433 to 515 um), and its western part stood as dense as before just
# outside the box (48 to 54% of each 10 um bin, 15 to 17 pins a square
# micron), while inside the box it fell to 30 to 34% and 9 to 11 pins. A box
# reaching 86 um west spread it evenly, but the band's buses then overflowed
# M4 where they cross it (33 at global route), so the box reaches 46 um west,
# and the lock table maps to gates of few pins (flow/ite/config.mk).
set lock_room_share 65
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
# The database keeps the name's brackets escaped, so the SRAM is matched.
set sram {}
foreach inst [$block getInsts] {
  if {[string match {u_node_cache/g_way*1*.u_data_low/u_macro} [$inst getName]]} {
    lappend sram $inst
  }
}
if {[llength $sram] != 1} {
  error "lock_room.tcl: [llength $sram] way-1 data SRAMs (u_node_cache/g_way\[1\].u_data_low/u_macro), not one"
}
set slice_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ite_slice"} {
    set y [[$inst getBBox] yMin]
    if {$slice_bottom eq "" || $y < $slice_bottom} {
      set slice_bottom $y
    }
  }
}
if {$slice_bottom eq ""} {
  error "lock_room.tcl: no ite_slice instance placed"
}
set sram_box [$sram getBBox]
set room [odb::dbBlockage_create $block \
  [expr {[$sram_box xMax] - round(46.0 * $dbu)}] \
  [expr {[$sram_box yMax] - round(11.0 * $dbu)}] \
  [expr {[$sram_box xMax] + round(44.0 * $dbu)}] \
  $slice_bottom]
$room setMaxDensity $lock_room_share
set box [$room getBBox]
puts [format "lock_room.tcl: placement blockage at %d%% density over (%.3f %.3f) (%.3f %.3f) um" \
  $lock_room_share [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
