# ------------------------------------------------------------------------------
# post_floorplan.tcl : ite scan swap and floorplan after dead logic removal
# ------------------------------------------------------------------------------
# The holder masks were kept through the dead logic removal (keep.tcl). The
# scan swap replaces each register by its scan twin, which a kept instance
# refuses, and once chained they are no longer dead.
unset_dont_touch [get_cells -hierarchical u_lock_table/entry_holders*]
source $::env(ITE_FLOW)/post_floorplan.tcl
