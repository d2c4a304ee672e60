# ------------------------------------------------------------------------------
# padding.tcl : room between the lock table's cells at every legalization
# ------------------------------------------------------------------------------

# The lock table's cells carry the band's densest pin count (20 to 30 pins
# a square micron in 5 um bins, against 6 to 16 in the band above them), and
# the detailed router's last violations all stood between them: M2 and M3
# pin access, shorts and end-of-line keep-outs between their own nets, their
# clock leaves and the scan wires. The global placer spreads every cluster
# to the same target density, so the detailed placer gives each lock table
# cell one site of padding on either side, which leaves a free site between
# neighbouring cells for the router's pin access. The padding is kept in the
# placement session (PRE_DETAIL_PLACE_TCL), the clock tree's (clock.tcl) and
# the global route's (route.tcl), since each of them legalizes again.
set ite_lock_table_cells [get_cells -hierarchical u_lock_table/*]
if {[llength $ite_lock_table_cells] == 0} {
  error "padding.tcl: no lock table cells (u_lock_table/*)"
}
set_placement_padding -instances $ite_lock_table_cells -left 1 -right 1
puts "padding.tcl: one site either side of [llength $ite_lock_table_cells] lock table cells"
