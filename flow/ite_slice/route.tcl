# ------------------------------------------------------------------------------
# route.tcl : ite_slice fanout bound ahead of global route
# ------------------------------------------------------------------------------

# The repair at global route reads its own SDC copy, so this bound stays out
# of the sign-off constraints. A BUFx10 of the merge stage with 127 loads in
# 10 by 16 um read 125 ps of slew in the flow's routed extraction and 384 ps
# in sign-off's, against 320 ps, while one with 104 loads passed both. No
# slew margin covers a factor of three, so the repair splits every net above
# 64 loads instead.
set_max_fanout 64 [current_design]
