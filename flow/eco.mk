# ------------------------------------------------------------------------------
# eco.mk : timing ECO on each level's routed database
# ------------------------------------------------------------------------------

# Included by the Makefile after LEVELS, RESULTS and ORFS. The ECO repairs the
# routed database against the sign-off's own parasitics: a run of the
# sign-off's parasitics check on the routed level (its own output folder)
# extracts them, and the ECO reads its SS and FF files for the slow and fast
# corners. The result replaces the level's 6_final files: the flow's final
# report and GDS steps run again on it.

# The slice's ECO changes no wire: it mends setup by sizing alone
# (ECO_SIZE_ONLY: no buffers, clones or pin swaps, and no incremental global
# route), and hold by swapping cells of the failing paths for their twins of
# a higher threshold voltage (flow/eco_repair.tcl), so that every swapped
# cell keeps its wires. Any detailed route on the routed slice stopped on
# SRAM input pins without access (DRT-1231), each time on others, in four ECO
# runs. Setup is repaired to the slice's own 15 ps margin, which covered the
# 6.3 ps by which the ECO's estimate read above the sign-off's in an earlier
# signed-off run. Hold is held to 2 ps: the ECO reads the sign-off's own
# parasitics, and a twin's input capacitance differs a little from its
# cell's. On the slice of the fixed RTL (flow of 3ca8fba) the ECO read hold
# at -2.68 ps at FF on 8 scan-input and port endpoints, which the swaps took
# to +2.10 ps with 24 swaps, setup staying at +17.84 ps at SS. Margins are in
# the libraries' unit (ps).
ECO_THREADS_ite_slice      ?= 4
ECO_HOLD_MARGIN_ite_slice  ?= 2
ECO_SETUP_MARGIN_ite_slice ?= 15
ECO_SIZE_ONLY_ite_slice    ?= 1
ECO_HOLD_SWAPS_ite_slice   ?= 1
ECO_SETUP_ARGS_ite_slice   ?= -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
ECO_HOLD_ARGS_ite_slice    ?=
ECO_ESTIMATE_ite_slice     ?= global_routing
ECO_ROUTE_PASSES_ite_slice ?= 64

# The routed top misses setup, hold and slew on the sign-off's parasitics
# where the flow's estimate met them (eleventh pass: -141.7 ps setup at SS
# on 843 endpoints, -58.8 ps hold at FF on 845, 504 slew pins at SS), so its
# ECO sizes, buffers and reroutes the nets it changes. The margins cover the
# new nets, which are timed on a placement estimate until the
# sign-off extracts them. Hold takes twenty fixes per endpoint and pass, as
# in the flow's own repair (flow/ite/repair.tcl). Hold is first mended by
# swapping path cells for their twins of a higher threshold voltage, as in
# the slice's ECO, which keeps their wires: the fifteenth pass's hold repair
# added 1,648 buffers, touched 8,344 nets and left its ECO route at 462
# markers after eight passes. The buffers then mend only what the swaps
# leave.
ECO_THREADS_ite            ?= 12
ECO_HOLD_MARGIN_ite        ?= 10
ECO_SETUP_MARGIN_ite       ?= 10
ECO_SIZE_ONLY_ite          ?= 0
ECO_HOLD_SWAPS_ite         ?= 1
ECO_SETUP_ARGS_ite         ?=
ECO_HOLD_ARGS_ite          ?= -max_repairs_per_pass 20
ECO_ESTIMATE_ite           ?= placement

# The routed top keeps the markers that its own route left in the lock
# table's corner, and the router works those tiles on every pass, so the
# ECO's route stops after ten.
ECO_ROUTE_PASSES_ite       ?= 10

# The flow's variant of the routed database (base in make signoff)
ECO_VARIANT ?= base
ECO_RESULTS  = build/$(1)/results/asap7/$(1)/$(ECO_VARIANT)
ECO_LOGS     = build/$(1)/logs/asap7/$(1)/$(ECO_VARIANT)
ECO_ORFS     = $(call ORFS,$(1)) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS_$(1))

define ECO_RULES
.PHONY: do-eco-$(1)
do-eco-$(1):
	signoff run signoff/$(1).toml --only parasitics --out build/$(1)/eco_parasitics \
	  $(if $(filter ite,$(1)),-D variant=$(ECO_VARIANT)) \
	  > build/$(1)/eco_parasitics.log 2>&1 || { tail -20 build/$(1)/eco_parasitics.log; exit 1; }
	test -s build/$(1)/eco_parasitics/parasitics/SS.spef
	test -s build/$(1)/eco_parasitics/parasitics/FF.spef
	$(call ECO_ORFS,$(1)) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco \
	  SLICE_VIEW_STAGE=final ECO_THREADS=$(ECO_THREADS_$(1)) ECO_SDC=constraints/$(1).sdc \
	  ECO_INPUT=$(call ECO_RESULTS,$(1))/6_final.odb ECO_OUTPUT=$(call ECO_RESULTS,$(1))/6_eco.odb \
	  ECO_SPEF_SLOW=build/$(1)/eco_parasitics/parasitics/SS.spef \
	  ECO_SPEF_FAST=build/$(1)/eco_parasitics/parasitics/FF.spef \
	  ECO_LOG=$(call ECO_LOGS,$(1))/6_eco.log \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_$(1)) \
	  ECO_SIZE_ONLY=$(ECO_SIZE_ONLY_$(1)) ECO_HOLD_SWAPS=$(ECO_HOLD_SWAPS_$(1)) \
	  ECO_ESTIMATE=$(ECO_ESTIMATE_$(1)) \
	  ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES_$(1)) \
	  ECO_SETUP_ARGS='$(ECO_SETUP_ARGS_$(1))' ECO_HOLD_ARGS='$(ECO_HOLD_ARGS_$(1))' \
	  ECO_SWAPS=build/$(1)/eco_swaps.txt
	$(if $(filter 1,$(ECO_SIZE_ONLY_$(1))),ECO_INPUT=$(call ECO_RESULTS,$(1))/6_final.odb ECO_OUTPUT=$(call ECO_RESULTS,$(1))/6_eco.odb \
	  ECO_SWAPS=build/$(1)/eco_swaps.txt openroad -exit -no_init -no_splash flow/eco_swap.tcl \
	  | tee $(call ECO_LOGS,$(1))/6_eco_swap.log)
	cp $(call ECO_RESULTS,$(1))/6_eco.odb $(call ECO_RESULTS,$(1))/6_1_fill.odb
	cp $(call ECO_RESULTS,$(1))/6_eco.sdc $(call ECO_RESULTS,$(1))/6_1_fill.sdc
	$(call ECO_ORFS,$(1)) do-6_report
endef
$(foreach level,$(LEVELS),$(eval $(call ECO_RULES,$(level))))
