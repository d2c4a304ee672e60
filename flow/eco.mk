# ------------------------------------------------------------------------------
# eco.mk : timing ECO on each level's routed database
# ------------------------------------------------------------------------------

# Included by the Makefile after LEVELS, RESULTS and ORFS. The ECO repairs the
# routed database against the sign-off's own parasitics: a run of the
# sign-off's parasitics check on the routed level (its own output folder)
# extracts them, and the ECO reads its SS and FF files for the slow and fast
# corners. The result replaces the level's 6_final files: the flow's final
# report and GDS steps run again on it.
ECO_THREADS ?= 4

# The routed slice passes hold at sign-off, so the ECO repairs hold only where
# it is negative, and it mends setup by sizing alone (ECO_SIZE_ONLY): no
# buffers, clones or pin swaps, and no incremental global route, so that a
# cell swapped for its twin of another threshold voltage keeps its wires. Any
# detailed route on the routed slice stopped on SRAM input pins without access
# (DRT-1231), each time on others, in four ECO runs.
ECO_HOLD_MARGIN ?= 0
ECO_SIZE_ONLY   ?= 1
ECO_SETUP_ARGS  ?= -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal

define ECO_RULES
.PHONY: do-eco-$(1)
do-eco-$(1):
	signoff run signoff/$(1).toml --only parasitics --out build/$(1)/eco_parasitics \
	  > build/$(1)/eco_parasitics.log 2>&1 || { tail -20 build/$(1)/eco_parasitics.log; exit 1; }
	test -s build/$(1)/eco_parasitics/parasitics/SS.spef
	test -s build/$(1)/eco_parasitics/parasitics/FF.spef
	$(call ORFS,$(1)) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco \
	  SLICE_VIEW_STAGE=final ECO_THREADS=$(ECO_THREADS) ECO_SDC=constraints/$(1).sdc \
	  ECO_INPUT=$(call RESULTS,$(1))/6_final.odb ECO_OUTPUT=$(call RESULTS,$(1))/6_eco.odb \
	  ECO_SPEF_SLOW=build/$(1)/eco_parasitics/parasitics/SS.spef \
	  ECO_SPEF_FAST=build/$(1)/eco_parasitics/parasitics/FF.spef \
	  ECO_LOG=build/$(1)/logs/asap7/$(1)/base/6_eco.log \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SIZE_ONLY=$(ECO_SIZE_ONLY) ECO_SETUP_ARGS='$(ECO_SETUP_ARGS)' \
	  ECO_SWAPS=build/$(1)/eco_swaps.txt
	$(if $(filter 1,$(ECO_SIZE_ONLY)),ECO_INPUT=$(call RESULTS,$(1))/6_final.odb ECO_OUTPUT=$(call RESULTS,$(1))/6_eco.odb \
	  ECO_SWAPS=build/$(1)/eco_swaps.txt openroad -exit -no_init -no_splash flow/eco_swap.tcl \
	  | tee build/$(1)/logs/asap7/$(1)/base/6_eco_swap.log)
	cp $(call RESULTS,$(1))/6_eco.odb $(call RESULTS,$(1))/6_1_fill.odb
	cp $(call RESULTS,$(1))/6_eco.sdc $(call RESULTS,$(1))/6_1_fill.sdc
	$(call ORFS,$(1)) do-6_report
endef
$(foreach level,$(LEVELS),$(eval $(call ECO_RULES,$(level))))
