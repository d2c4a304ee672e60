# ------------------------------------------------------------------------------
# widen_channel.tcl : top database with one 15 um channel
# ------------------------------------------------------------------------------

# Run as: WIDEN_IN=<top odb> WIDEN_OUT=<odb> openroad -exit -no_init tests/scripts/widen_channel.tcl
# Moves the easternmost slice 5 um further east, which opens its channel
# from about 10 um to 15 um, over the 12 um limit.
read_db $::env(WIDEN_IN)
set block [ord::get_db_block]
set east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ite_slice"} {
    if {$east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin]} {
      set east $inst
    }
  }
}
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + 5000}] $y
write_db $::env(WIDEN_OUT)
