# ------------------------------------------------------------------------------
# config.mk : ORFS settings for the ite top level
# ------------------------------------------------------------------------------

export DESIGN_NAME               = ite
export DESIGN_NICKNAME           = ite

include flow/common.mk
include flow/backend.mk

# Spare cells beside the lock table go in ahead of the scan stitch, so that
# their flops join a chain.
export PRE_RESIZE_TCL            = $(ITE_FLOW)/pre_resize.tcl

# The lock table's cells keep a site of room on either side (padding.tcl),
# and a lower density over its area in the global placement (lock_room.tcl).
export PRE_DETAIL_PLACE_TCL      = $(DESIGN_DIR)/padding.tcl
export PRE_GLOBAL_PLACE_TCL      = $(DESIGN_DIR)/lock_room.tcl
export POST_GLOBAL_PLACE_TCL     = $(DESIGN_DIR)/lock_room_end.tcl

# ==============================================================================
# Sources
# ==============================================================================
export VERILOG_FILES             = $(shell $(ITE_FLOW)/design_files design.json)
export ASYNC_INPUTS              = rst_core_n rst_reg_n
export SDC_FILE                  = constraints/ite.sdc
export MACROS                    = fakeram7_64x256 fakeram7_64x28

# The partition is a hardened block, read from the views of its placed run.
export SYNTH_BLACKBOXES          = ite_slice
export SYNTH_BLACKBOX_PARAMETERS = MAC_DIGIT
# Placement reads the placed partition's views (SLICE_VIEW_STAGE=place), and
# the clock tree, routing, the final report and an ECO on the routed top the
# routed partition's (final). The views of the partition's tree after global
# route (tree) serve a trial of the top's tree only.
SLICE_VIEW_STAGE                ?= final
SLICE_VIEWS                      = build/ite_slice/views$(if $(filter-out final,$(SLICE_VIEW_STAGE)),_$(SLICE_VIEW_STAGE))
export BLOCK_LEFS                = $(SLICE_VIEWS)/ite_slice.lef
export BLOCK_SLOW_LIBS           = $(SLICE_VIEWS)/ite_slice_slow.lib
export BLOCK_FAST_LIBS           = $(SLICE_VIEWS)/ite_slice_fast.lib
export BLOCK_TYPICAL_LIBS        = $(SLICE_VIEWS)/ite_slice_typical.lib
export ADDITIONAL_GDS            = build/ite_slice/results/asap7/ite_slice/base/6_final.gds

# The front end checks every module it reads, so synthesis also needs the
# partition's own SRAM as a black box.
export ADDITIONAL_LIBS           = $(MACRO_LIBS) $(MACRO_DIR)/lib/NLDM/fakeram_256x128.lib

# ==============================================================================
# Floorplan
# ==============================================================================
# A first outline only: floorplan.tcl sets the real one from the slice views.
export DIE_AREA                  = 0 0 722 210
export CORE_AREA                 = 2 2 720 208
# At 0.45 the memory chain's stages spread along the band and the placed
# setup WNS fell from +43.5 to -467.6 ps at SS, while a trial global route
# overflowed no less, so the density stays at 0.55.
export PLACE_DENSITY             = 0.55

# Host pins line up with the slices' own pins, so they follow the macros.
export IO_CONSTRAINTS            =
export POST_MACRO_PLACE_TCL      = $(DESIGN_DIR)/pins.tcl

# ==============================================================================
# Routing
# ==============================================================================
export MIN_ROUTING_LAYER         = M2
export MAX_ROUTING_LAYER         = M7
export PRE_GLOBAL_ROUTE_TCL      = $(DESIGN_DIR)/route.tcl

# ==============================================================================
# Final report
# ==============================================================================
export PRE_FINAL_REPORT_TCL      = $(DESIGN_DIR)/final_report.tcl
