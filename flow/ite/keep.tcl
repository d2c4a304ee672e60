# ------------------------------------------------------------------------------
# keep.tcl : lock table holder masks kept for the re-key change
# ------------------------------------------------------------------------------
# Nothing reads the lock table's holder masks in the base, so the floorplan's
# dead logic removal took their 64 registers and their update logic out of
# every earlier pass. The re-key change reads them, and rebuilding them would
# take about 128 cells against its 80. They are kept as the specification's
# provision for the change (section 5.4).
set holders [get_cells -hierarchical u_lock_table/entry_holders*]
if {[llength $holders] != 64} {
  error "keep.tcl: [llength $holders] holder mask registers, not 64"
}
set_dont_touch $holders
puts "keep.tcl: [llength $holders] holder mask registers kept"
