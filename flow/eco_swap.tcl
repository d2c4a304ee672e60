# ------------------------------------------------------------------------------
# eco_swap.tcl : apply a size-only ECO's swaps to the routed database
# ------------------------------------------------------------------------------

# Run as: ECO_INPUT=<routed .odb> ECO_OUTPUT=<.odb> ECO_SWAPS=<list> \
#           openroad -exit -no_init flow/eco_swap.tcl
# Each line of the list holds an instance, its master and the twin that
# replaces it (flow/eco_repair.tcl with ECO_SIZE_ONLY). The database's own
# swap keeps every wire, so the result needs no routing. Every line must
# apply, and the result must still be routed.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db    [ord::get_db]

set channel [open $::env(ECO_SWAPS)]
set lines [split [string trim [read $channel]] "\n"]
close $channel

set count 0
foreach line $lines {
  if {[string trim $line] eq ""} continue
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_swap: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "eco_swap: $name is [[$inst getMaster] getName], not $old"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "eco_swap: $name could not become $new"
  }
  incr count
}
if {![design_is_routed]} {
  error "eco_swap: unrouted nets after the swaps"
}
write_db $::env(ECO_OUTPUT)
file copy -force [file rootname $::env(ECO_INPUT)].sdc [file rootname $::env(ECO_OUTPUT)].sdc
puts "eco_swap: $count cells swapped, every net still routed"
