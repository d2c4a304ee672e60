# ------------------------------------------------------------------------------
# config.mk : ORFS settings for the ite_slice partition
# ------------------------------------------------------------------------------

export DESIGN_NAME               = ite_slice
export DESIGN_NICKNAME           = ite_slice

include flow/common.mk
include flow/backend.mk

# ==============================================================================
# Sources
# ==============================================================================
export VERILOG_FILES             = $(shell $(ITE_FLOW)/design_files designs/ite_slice.json)
export ASYNC_INPUTS              = rst_core_n
export SDC_FILE                  = constraints/ite_slice.sdc
export MACROS                    = fakeram_256x128 fakeram7_64x28

# ==============================================================================
# Floorplan
# ==============================================================================
# A first outline only: floorplan.tcl sets the real one from the cell area.
export CORE_UTILIZATION          = 53
export CORE_ASPECT_RATIO         = 0.667
export CORE_MARGIN               = 2
export PLACE_DENSITY             = 0.62

# ==============================================================================
# Repair
# ==============================================================================
# The routed extraction read setup 19 ps worse than the global route's
# estimate on the walker's path into the pad skid buffer, so the repairs after
# the tree and after global route keep 15 ps of setup margin here.
export SETUP_SLACK_MARGIN        = 15

# ==============================================================================
# Routing
# ==============================================================================
export MIN_ROUTING_LAYER         = M2
export MAX_ROUTING_LAYER         = M6
export PRE_GLOBAL_ROUTE_TCL      = $(DESIGN_DIR)/route.tcl
