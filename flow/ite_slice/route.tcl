# ------------------------------------------------------------------------------
# route.tcl : ite_slice fanout bound ahead of global route
# ------------------------------------------------------------------------------

# The repairs read their own SDC copy, so this bound stays out of the
# sign-off constraints. A merge-stage BUFx10 with 127 loads broke the 320 ps
# slew limit at SS once routed, while one with 104 loads passed.
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout 64 [current_design]
estimate_parasitics -placement
repair_design -verbose

# The fanout repair drives each split with a BUFx2 and does not size it
# again: 64 loads read 265 ps at placement and 388 ps once routed. A second
# pass with 40% of slew margin sizes or splits them before the routes exist.
estimate_parasitics -placement
repair_design -slew_margin 40 -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
