# ------------------------------------------------------------------------------
# common.mk : flow settings shared by both levels
# ------------------------------------------------------------------------------

export PLATFORM                = asap7
export FLOW_VARIANT            = base
export NUM_CORES               = 4
export ITE_FLOW                = flow
export WORK_HOME               = build/$(DESIGN_NAME)

# ==============================================================================
# Libraries and corners
# ==============================================================================
# LVT comes first, so flops and clock buffers are LVT. Synthesis maps to LVT
# alone, and SLVT is left to timing repair on the paths that need it.
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC
export CORNERS                 = slow fast

MACRO_DIR                      = $(FLOW_HOME)/platforms/asap7
MACRO_LEFS                     = $(foreach m,$(MACROS),$(MACRO_DIR)/lef/$(m).lef)
MACRO_LIBS                     = $(foreach m,$(MACROS),$(MACRO_DIR)/lib/NLDM/$(m).lib)

# The SRAM views are typical only, so each corner reads the same file.
export ADDITIONAL_LEFS         = $(MACRO_LEFS) $(BLOCK_LEFS)
export ADDITIONAL_LIBS         = $(MACRO_LIBS)
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)
export TYPICAL_LIB_FILES       = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_TYPICAL_LIBS)

# ==============================================================================
# Synthesis
# ==============================================================================
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = $(ITE_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1176
export SYNTH_CLOCK_GATE        = ICGx1_ASAP7_75t_R
export SYNTH_CLOCK_GATE_FLOPS  = 8

# ==============================================================================
# Floorplan and scan
# ==============================================================================
export FLOORPLAN_TCL           = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL      = $(ITE_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL     = $(DESIGN_DIR)/macros.tcl
export TAPCELL_TCL             = $(DESIGN_DIR)/taps.tcl
export IO_CONSTRAINTS          = $(DESIGN_DIR)/pins.tcl
export PDN_TCL                 = $(DESIGN_DIR)/pdn.tcl
export SCAN_KEEP_PLAIN         = */first_stage*

# ==============================================================================
# Placement
# ==============================================================================
# Chains are stitched on the freshly loaded global placement, before any
# parasitics are estimated. Stitched inside the global placement step, the
# session crashed after the stitch removed its tie nets.
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export PRE_RESIZE_TCL          = $(ITE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL   = $(ITE_FLOW)/post_place.tcl
export SKIP_REPORT_METRICS     = 1
