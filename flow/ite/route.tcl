# ------------------------------------------------------------------------------
# route.tcl : ite global route layer settings
# ------------------------------------------------------------------------------

# The band's west to east buses load the horizontal layers, while M5 and M7
# stay nearly empty. M4 and M6 give the global router every track, since
# the band's sparse grid leaves them nearly free of via stacks. M2 keeps a
# quarter of its tracks for pin access: with 5% held back, M2 took 56% of
# the violations of the first detailed route pass.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0

# The repair's legalization keeps the lock table's padding.
source $::env(DESIGN_DIR)/padding.tcl

# The lock table's own nets need M2 and M3 for pin access among its cells,
# where every detailed route of the fourth and fifth passes left its last
# violations. Over the lock table's area (2 to 98% of its cells) the global
# router holds back more of both, so that passing nets take other layers.
set lock_xs {}
set lock_ys {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_lock_table/* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend lock_xs $x
    lappend lock_ys $y
  }
}
set lock_count [llength $lock_xs]
if {$lock_count < 100} {
  error "route.tcl: $lock_count lock table cells"
}
set lock_xs [lsort -integer $lock_xs]
set lock_ys [lsort -integer $lock_ys]
set low     [expr {int(0.02 * $lock_count)}]
set high    [expr {int(0.98 * $lock_count)}]
set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
set lock_x0 [lindex $lock_xs $low]
set lock_y0 [lindex $lock_ys $low]
set lock_x1 [lindex $lock_xs $high]
set lock_y1 [lindex $lock_ys $high]

# The box stops below the slices' keep-out. An edge without capacity inside
# the region, as under a slice, underflows the router's reduction to 65,533
# tracks (GRT-0114), which made M2 and M3 there look free.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set bottom [expr {[$box yMin] - ($halo eq "NULL" ? 0 : [$halo yMin])}]
  if {[$box xMax] <= $lock_x0 || [$box xMin] >= $lock_x1 || [$box yMax] <= $lock_y0} continue
  if {$bottom > $lock_y0} {
    set lock_y1 [expr {min($lock_y1, $bottom)}]
  } else {
    error "route.tcl: [$inst getName] lies inside the lock table's box"
  }
}
set lock_box [list [expr {$lock_x0 / double($dbu)}] [expr {$lock_y0 / double($dbu)}] \
                   [expr {$lock_x1 / double($dbu)}] [expr {$lock_y1 / double($dbu)}]]
set_global_routing_region_adjustment $lock_box -layer M2 -adjustment 0.45
set_global_routing_region_adjustment $lock_box -layer M3 -adjustment 0.25
puts "route.tcl: M2 45% and M3 25% held back over the lock table at $lock_box um"
