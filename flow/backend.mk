# ------------------------------------------------------------------------------
# backend.mk : clock tree, repair and routing settings of both levels
# ------------------------------------------------------------------------------

# ==============================================================================
# Clock tree
# ==============================================================================
# Port budgets follow the built tree, so the repair after the tree runs in
# post_cts.tcl once the constraints are read again. The flow unsets SDC_FILE
# by then, so the path goes under a name of its own.
export ITE_SDC                 = $(SDC_FILE)
export PRE_CTS_TCL             = $(ITE_FLOW)/pre_cts.tcl
export POST_CTS_TCL            = $(ITE_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
# Leaves of at most 12 sinks within 24 um: with the builder's own clusters a
# slice leaf of 16 registers over 33 um reached 121 ps of slew at TT at its
# far registers (36 ps of wire behind a BUFx16f), against the kit's 60 ps.
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets \
                                 -sink_clustering_size 12 \
                                 -sink_clustering_max_diameter 24 \
                                 -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                 -root_buf BUFx16f_ASAP7_75t_L

# ==============================================================================
# Repair margins
# ==============================================================================
# Flat timing of the hierarchy reads hold inside a slice a few ps worse than
# the slice alone, so repair keeps 5 ps of hold margin. A wider margin put
# nearly every scan-in and short register path of the slice under repair
# (6,129 endpoints under 15 ps at FF after the tree, all above -10 ps).
export HOLD_SLACK_MARGIN       = 5

# ==============================================================================
# Routing and GDS
# ==============================================================================
export GDS_ALLOW_EMPTY         = fakeram.*
