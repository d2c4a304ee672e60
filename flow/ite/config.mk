# ------------------------------------------------------------------------------
# config.mk : ORFS settings for the ite top level
# ------------------------------------------------------------------------------

export DESIGN_NAME               = ite
export DESIGN_NICKNAME           = ite

include flow/common.mk
include flow/backend.mk

# Registers are named before the purge, since the shared walker's line level
# drives crypto_req_address directly. The lock table maps to gates of at most
# three inputs and the 2x2 AND-OR gates: in the fourth and fifth passes the
# detailed route's last violations followed its OA33, AND4, OR4 and OA211
# gates (378, 352, 353 and 260 of its 8,700 cells), while its two-input gates
# routed clean at a higher density. The re-key change gates the lock table's
# merge term, whose cone is therefore synthesized as a module of its own
# (lock_table_handles), and reads the register port's access.
export SYNTH_NAME_EARLY          = 1
export SYNTH_SPARSE_MODULES      = lock_table*
export SYNTH_SPARSE_DONT_USE     = AND4x* AND5x* OR4x* OR5x* *211x* *221x* *222x* AO3* OA3*
export SYNTH_HANDLE_NETS         = lock_table*/pick,merge_ok,entry_merge
export SYNTH_KEEP_NETS           = reg_port*/access
export SYNTH_KEEP_REGISTERS      = shared_walker*/target_level

# Extracted as a state machine, the walker's state would go from an unused
# code to S_CLEAR, where the RTL's default branch takes it to S_IDLE.
export SYNTH_KEEP_STATE_CODES    = shared_walker*/state

# The band's register tree took 590 to 690 ps at SS in the fifth pass, and
# the slices were delayed to it. Its buffers are SLVT, which are about a
# fifth faster, within the SLVT share.
export CTS_ARGS                  = -sink_clustering_enable -repair_clock_nets \
                                   -sink_clustering_size 12 \
                                   -sink_clustering_max_diameter 24 \
                                   -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                                   -root_buf BUFx16f_ASAP7_75t_SL

# The holder masks that only the re-key change reads are kept through the
# floorplan's dead logic removal. Spare cells beside the lock table go in
# ahead of the scan stitch, so that their flops join a chain.
export PRE_FLOORPLAN_TCL         = $(DESIGN_DIR)/keep.tcl
export POST_FLOORPLAN_TCL        = $(DESIGN_DIR)/post_floorplan.tcl
export PRE_RESIZE_TCL            = $(DESIGN_DIR)/pre_resize.tcl
# Wire resistance and capacitance per layer as measured on a routed top
# (flow/rc_fit.py); every stage that estimates parasitics sources it.
export LEVEL_RC_TCL              = $(DESIGN_DIR)/rc.tcl
# With that model the thirteenth pass's global route database still read
# 58 ps of setup (the memory chain's enable fanout, -78.6 ps against -136.5
# at sign-off, SS) and 28 ps of hold (a memory chain scan input, -26.4 ps
# against -54.9, FF) better than its extracted routes, from wires that the
# detailed router lays longer than their global routes. The flow's repairs
# keep a setup margin of about that size (Sign-off runs, section 14). Hold
# keeps the flow's 5 ps: with 20 ps the repair after the fourteenth pass's
# tree found 10,943 endpoints short and stopped at the resizer's buffer limit
# after 13,850 hold buffers (RSZ-0060). The ECO on the routed top mends hold
# on the extracted routes.
export SETUP_SLACK_MARGIN        = 50

# The lock table's cells keep a site of room on either side (padding.tcl).
# A lower density over its area (a partial blockage in the fifth and sixth
# passes) moved the table under the band's buses once it was mapped to gates
# of few pins, and the sixth pass's global route did not converge; placed
# without it, the eighth pass's converged with no overflow.
export PRE_DETAIL_PLACE_TCL      = $(DESIGN_DIR)/padding.tcl
# The detailed placer's improvement step ignores the lock table's padding:
# on the fourteenth pass it left 3 padding violations there (DPL-0033) after
# gaining 1.1% of wire length. The top keeps the legal placement.
export ENABLE_DPO                = 0

# The global placer holds the MAC unit and the lock table where the eighth
# pass placed them (unit_guides.tcl). Without that the ninth pass put the
# MAC unit over the way-1 data SRAMs and the lock table west of them, and
# its global route did not converge. With it the same synthesis converged
# after four extra iterations.
export PRE_GLOBAL_PLACE_TCL      = $(DESIGN_DIR)/unit_guides.tcl
export POST_GLOBAL_PLACE_TCL     = $(DESIGN_DIR)/unit_guides_end.tcl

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
# Every stage reads the routed partition's views (final). The placed
# partition's views (place) serve CI's early check, and the views of its tree
# after global route (tree) a trial of the top's tree only.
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
# The detailed router stops after 24 passes. On the tenth pass it was at two
# markers after 22 passes (both against supply shapes in the lock table's
# corner) and one after 32, and the passes after 32 took up to 20 minutes
# each for that one marker, so an uncapped route did not end within a
# session. What remains after the cap is left to the sign-off's routing,
# drc and lvs checks to report (Routing record, tenth pass).
export DETAILED_ROUTE_END_ITERATION = 24
# Markers left between a signal wire and a supply via stack are cleared
# before fill by removing that stack (flow/ite/supply_via_fix.tcl); the stage
# lists every other marker for sign-off.
export PRE_FILLCELL_TCL          = $(DESIGN_DIR)/supply_via_fix.tcl

# ==============================================================================
# Final report
# ==============================================================================
export PRE_FINAL_REPORT_TCL      = $(DESIGN_DIR)/final_report.tcl
