# ------------------------------------------------------------------------------
# lock_room_end.tcl : the lock table's placement blockage comes off
# ------------------------------------------------------------------------------

# Sourced after the global placement (POST_GLOBAL_PLACE_TCL). The partial
# blockage of lock_room.tcl serves the global placer only; legalization, the
# clock tree and repair see the whole band.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 && [$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 1} {
  error "lock_room_end.tcl: expected one partial placement blockage, found $removed"
}
puts "lock_room_end.tcl: the lock table's placement blockage removed"
