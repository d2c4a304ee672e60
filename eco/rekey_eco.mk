# ------------------------------------------------------------------------------
# rekey_eco.mk : re-key revision as an ECO on the routed top
# ------------------------------------------------------------------------------

# Included by the Makefile after eco/rekey.mk. The stage edits the base's
# final database (REKEY_BASE) into build/rekey, where signoff/ite_eco.toml
# reads it, and the flow's final report and GDS steps then run there. The
# revised RTL's own synthesis gives the netlist that the ECO is compared
# with. Run the stage with nice -n 10: it takes four threads, and about 7 GB
# with the router's fence.
REKEY_SOURCE  ?= build/rekey/src
REKEY_BASE    ?= $(call RESULTS,ite)
REKEY_RESULTS  = build/rekey/results/asap7/ite/base
REKEY_LOGS     = build/rekey/logs/asap7/ite/base
REKEY_REPORTS  = build/rekey/reports/asap7/ite/base
REKEY_ORFS     = $(call ORFS,ite) WORK_HOME=build/rekey SLICE_VIEW_STAGE=final
REKEY_SCRIPTS  = eco/rekey_eco.tcl eco/rekey_query.tcl eco/rekey_names.tcl eco/rekey_eco.mk

# The stage's own settings: detailed route iterations in each round, rounds
# in which the router may take up nets that it could not avoid, and whether
# the nets that the ECO leaves alone are fenced from the router (0 needs
# the memory of a full route)
REKEY_ROUTE_ITERATIONS ?= 4
REKEY_ROUTE_ROUNDS     ?= 4
REKEY_ROUTE_FENCE      ?= 1

.PHONY: rekey-synth rekey-eco rekey-eco-fails do-rekey-synth do-rekey-eco

rekey-synth: build/rekey/synth.stamp
rekey-eco: build/rekey/eco.stamp

# ==============================================================================
# Synthesis of the revised RTL
# ==============================================================================
build/rekey/synth.stamp: build/rekey/source.stamp flow/ite/config.mk constraints/ite.sdc $(FLOW_SCRIPTS)
	$(call STAGE,do-rekey-synth)

do-rekey-synth:
	$(REKEY_ORFS) clean_synth
	$(REKEY_ORFS) VERILOG_FILES='$(shell flow/design_files $(REKEY_SOURCE)/design.json)' $(REKEY_RESULTS)/1_2_yosys.v

# ==============================================================================
# ECO stage, final report and GDS
# ==============================================================================
# The kept nets' drivers come from the base's floorplan, since the placement
# renames most of the nets themselves.
build/rekey/eco.stamp: $(REKEY_BASE)/6_final.odb $(REKEY_BASE)/2_1_floorplan.odb $(REKEY_BASE)/scan_chains.txt \
                       $(REKEY_SCRIPTS) flow/ite/route.tcl flow/ite/final_report.tcl
	$(call STAGE,do-rekey-eco)

do-rekey-eco:
	mkdir -p $(REKEY_RESULTS) $(REKEY_LOGS) $(REKEY_REPORTS)
	REKEY_NAMES_INPUT=$(REKEY_BASE)/2_1_floorplan.odb REKEY_NAMES_OUTPUT=$(REKEY_RESULTS)/kept_nets.tcl \
	  openroad -exit -no_init -no_splash eco/rekey_names.tcl > $(REKEY_LOGS)/6_rekey_names.log 2>&1 \
	  || { tail -5 $(REKEY_LOGS)/6_rekey_names.log; exit 1; }
	$(REKEY_ORFS) run RUN_SCRIPT=eco/rekey_eco.tcl RUN_LOG_NAME_STEM=6_rekey \
	  REKEY_INPUT=$(REKEY_BASE)/6_final.odb REKEY_OUTPUT=$(REKEY_RESULTS)/6_1_fill.odb \
	  REKEY_NAMES=$(REKEY_RESULTS)/kept_nets.tcl \
	  REKEY_CHAINS_IN=$(REKEY_BASE)/scan_chains.txt REKEY_CHAINS_OUT=$(REKEY_RESULTS)/scan_chains.txt \
	  REKEY_REPORT=$(REKEY_REPORTS)/rekey_eco.rpt REKEY_DRC=$(REKEY_REPORTS)/rekey_route_drc.rpt \
	  REKEY_ROUTE_ITERATIONS=$(REKEY_ROUTE_ITERATIONS) REKEY_ROUTE_ROUNDS=$(REKEY_ROUTE_ROUNDS) \
	  REKEY_ROUTE_FENCE=$(REKEY_ROUTE_FENCE)
	cp $(REKEY_BASE)/6_final.sdc $(REKEY_RESULTS)/6_1_fill.sdc
	$(REKEY_ORFS) do-6_report
	$(REKEY_ORFS) do-gds

# ==============================================================================
# The stage must stop on a bad input
# ==============================================================================
# With an empty list of kept-net drivers, every kept net that the placement
# renamed is missing, and the stage must stop before any edit.
rekey-eco-fails:
	mkdir -p build/rekey/fails
	echo "# no kept nets" > build/rekey/fails/kept_nets.tcl
	if $(REKEY_ORFS) FLOW_VARIANT=fails run RUN_SCRIPT=eco/rekey_eco.tcl RUN_LOG_NAME_STEM=6_rekey \
	     REKEY_INPUT=$(REKEY_BASE)/6_final.odb REKEY_OUTPUT=build/rekey/fails/6_1_fill.odb \
	     REKEY_NAMES=build/rekey/fails/kept_nets.tcl \
	     REKEY_CHAINS_IN=$(REKEY_BASE)/scan_chains.txt REKEY_CHAINS_OUT=build/rekey/fails/scan_chains.txt \
	     REKEY_REPORT=build/rekey/fails/rekey_eco.rpt REKEY_DRC=build/rekey/fails/rekey_route_drc.rpt \
	     > build/rekey/fails/rekey_eco.log 2>&1; then \
	  echo "rekey_eco.tcl ran on a base without its kept nets"; exit 1; fi
	grep "objects missing or unusable" build/rekey/fails/rekey_eco.log
	test ! -e build/rekey/fails/6_1_fill.odb
