# ------------------------------------------------------------------------------
# rekey_eco.mk : re-key revision as an ECO on the routed top
# ------------------------------------------------------------------------------

# Included by the Makefile after eco/rekey.mk. The stage edits the base's
# final database (REKEY_BASE) into build/rekey, where signoff/ite_eco.toml
# reads it, and the flow's final report and GDS steps then run there. The
# revised RTL's own synthesis gives the netlist that the ECO is compared
# with. The stage's detailed route takes up every routed net, as a full
# route of the top does (about 28 GB at twelve threads), so it runs alone on
# the machine.
REKEY_SOURCE  ?= build/rekey/src
REKEY_BASE    ?= $(call RESULTS,ite)
REKEY_RESULTS  = build/rekey/results/asap7/ite/base
REKEY_LOGS     = build/rekey/logs/asap7/ite/base
REKEY_REPORTS  = build/rekey/reports/asap7/ite/base
REKEY_ORFS     = $(call ORFS,ite) WORK_HOME=build/rekey SLICE_VIEW_STAGE=final
REKEY_SCRIPTS  = eco/rekey_eco.tcl eco/rekey_query.tcl eco/rekey_eco.mk

# Detailed route iterations and threads of the stage
REKEY_ROUTE_ITERATIONS ?= 4
REKEY_THREADS          ?= 12

.PHONY: rekey-synth rekey-eco rekey-eco-fails rekey-eco-trial rekey-eco-logic-fails rekey-handles rekey-handles-fails \
        do-rekey-synth do-rekey-eco

rekey-synth: build/rekey/synth.stamp
rekey-eco: build/rekey/eco.stamp

# ==============================================================================
# Handles in the base's netlist
# ==============================================================================
# Each net that the ECO gates must reach exactly the registers that it
# decides, and each net that it reads must drive a load (eco/rekey_handles.tcl).
# REKEY_HANDLES names the database, by default the base's synthesis.
REKEY_HANDLES ?= $(REKEY_BASE)/1_synth.odb

rekey-handles:
	mkdir -p build/rekey/handles
	REKEY_HANDLES_INPUT=$(REKEY_HANDLES) REKEY_HANDLES_REPORT=build/rekey/handles/rekey_handles.rpt \
	  openroad -exit -no_init -no_splash eco/rekey_handles.tcl > build/rekey/handles/rekey_handles.log 2>&1 \
	  || { tail -30 build/rekey/handles/rekey_handles.log; exit 1; }
	tail -1 build/rekey/handles/rekey_handles.rpt

# With entry_merge[0] built a second time for one of its loads, the check
# must fail on that handle alone.
rekey-handles-fails:
	mkdir -p build/rekey/handles
	if REKEY_HANDLES_BREAK=1 REKEY_HANDLES_INPUT=$(REKEY_HANDLES) \
	     REKEY_HANDLES_REPORT=build/rekey/handles/rekey_handles_fails.rpt \
	     openroad -exit -no_init -no_splash eco/rekey_handles.tcl > build/rekey/handles/rekey_handles_fails.log 2>&1; then \
	  echo "rekey_handles.tcl passed a broken handle"; exit 1; fi
	grep -E '^FAIL +u_lock_table/entry_merge\[0\] ' build/rekey/handles/rekey_handles_fails.rpt
	test "$$(grep -c '^FAIL' build/rekey/handles/rekey_handles_fails.rpt)" -eq 1

# ==============================================================================
# Synthesis of the revised RTL
# ==============================================================================
build/rekey/synth.stamp: build/rekey/source.stamp flow/ite/config.mk constraints/ite.sdc $(FLOW_SCRIPTS)
	$(call STAGE,do-rekey-synth)

# The revision reads merge_ok nowhere, so it is no handle there.
do-rekey-synth:
	$(REKEY_ORFS) clean_synth
	$(REKEY_ORFS) VERILOG_FILES='$(shell flow/design_files $(REKEY_SOURCE)/design.json)' \
	  SYNTH_HANDLE_NETS='lock_table*/pick,entry_merge' $(REKEY_RESULTS)/1_2_yosys.v

# ==============================================================================
# ECO stage, final report and GDS
# ==============================================================================
build/rekey/eco.stamp: $(REKEY_BASE)/6_final.odb $(REKEY_BASE)/scan_chains.txt \
                       $(REKEY_SCRIPTS) flow/ite/route.tcl flow/ite/repair.tcl flow/ite/final_report.tcl
	$(call STAGE,do-rekey-eco)

do-rekey-eco:
	mkdir -p $(REKEY_RESULTS) $(REKEY_LOGS) $(REKEY_REPORTS)
	$(REKEY_ORFS) NUM_CORES=$(REKEY_THREADS) run RUN_SCRIPT=eco/rekey_eco.tcl RUN_LOG_NAME_STEM=6_rekey \
	  REKEY_INPUT=$(REKEY_BASE)/6_final.odb REKEY_OUTPUT=$(REKEY_RESULTS)/6_1_fill.odb \
	  REKEY_CHAINS_IN=$(REKEY_BASE)/scan_chains.txt REKEY_CHAINS_OUT=$(REKEY_RESULTS)/scan_chains.txt \
	  REKEY_REPORT=$(REKEY_REPORTS)/rekey_eco.rpt REKEY_DRC=$(REKEY_REPORTS)/rekey_route_drc.rpt \
	  REKEY_ROUTE_ITERATIONS=$(REKEY_ROUTE_ITERATIONS)
	cp $(REKEY_BASE)/6_final.sdc $(REKEY_RESULTS)/6_1_fill.sdc
	$(REKEY_ORFS) do-6_report
	$(REKEY_ORFS) do-gds

# ==============================================================================
# Trial on a placed or tree database
# ==============================================================================
# The stage edits, sizes, repairs and legalizes REKEY_TRIAL (for example a
# pass's 4_cts.odb) without routing it, into REKEY_TRIAL_DIR.
REKEY_TRIAL_DIR     ?= build/rekey/trial
REKEY_TRIAL_THREADS ?= 2
REKEY_TRIAL_RUN      = $(REKEY_ORFS) NUM_CORES=$(REKEY_TRIAL_THREADS) run RUN_SCRIPT=eco/rekey_eco.tcl \
                       RUN_LOG_NAME_STEM=6_rekey_trial REKEY_INPUT=$(REKEY_TRIAL) \
                       REKEY_CHAINS_IN=$(dir $(REKEY_TRIAL))scan_chains.txt

rekey-eco-trial:
	test -f "$(REKEY_TRIAL)" || { echo "REKEY_TRIAL names no database"; exit 1; }
	mkdir -p $(REKEY_TRIAL_DIR)
	$(REKEY_TRIAL_RUN) WORK_HOME=$(REKEY_TRIAL_DIR) REKEY_OUTPUT=$(REKEY_TRIAL_DIR)/6_rekey.odb \
	  REKEY_CHAINS_OUT=$(REKEY_TRIAL_DIR)/scan_chains.txt \
	  REKEY_REPORT=$(REKEY_TRIAL_DIR)/rekey_eco.rpt REKEY_DRC=$(REKEY_TRIAL_DIR)/rekey_route_drc.rpt

# With rekey_free[0] built on slice 1's bit, the stage's logic check must
# stop it before the database is written.
rekey-eco-logic-fails:
	test -f "$(REKEY_TRIAL)" || { echo "REKEY_TRIAL names no database"; exit 1; }
	mkdir -p $(REKEY_TRIAL_DIR)/logic_fails
	if $(REKEY_TRIAL_RUN) WORK_HOME=$(REKEY_TRIAL_DIR)/logic_fails REKEY_LOGIC_BREAK=1 \
	     REKEY_OUTPUT=$(REKEY_TRIAL_DIR)/logic_fails/6_rekey.odb REKEY_CHAINS_OUT=$(REKEY_TRIAL_DIR)/logic_fails/scan_chains.txt \
	     REKEY_REPORT=$(REKEY_TRIAL_DIR)/logic_fails/rekey_eco.rpt REKEY_DRC=$(REKEY_TRIAL_DIR)/logic_fails/rekey_route_drc.rpt \
	     > $(REKEY_TRIAL_DIR)/logic_fails/rekey_eco.log 2>&1; then \
	  echo "rekey_eco.tcl passed a wrong rekey_free"; exit 1; fi
	grep "logic check: the ECO's gates differ from the revision" $(REKEY_TRIAL_DIR)/logic_fails/rekey_eco.log
	grep -q "Called with -verify and proof did fail" $(REKEY_TRIAL_DIR)/logic_fails/rekey_eco_logic.log
	test ! -e $(REKEY_TRIAL_DIR)/logic_fails/6_rekey.odb

# ==============================================================================
# The stage must stop on a bad input
# ==============================================================================
# With entry_merge[0] built a second time for one of its loads, the stage
# must stop before any edit.
rekey-eco-fails:
	mkdir -p build/rekey/fails
	if $(REKEY_ORFS) FLOW_VARIANT=fails run RUN_SCRIPT=eco/rekey_eco.tcl RUN_LOG_NAME_STEM=6_rekey REKEY_BREAK=1 \
	     REKEY_INPUT=$(REKEY_BASE)/6_final.odb REKEY_OUTPUT=build/rekey/fails/6_1_fill.odb \
	     REKEY_CHAINS_IN=$(REKEY_BASE)/scan_chains.txt REKEY_CHAINS_OUT=build/rekey/fails/scan_chains.txt \
	     REKEY_REPORT=build/rekey/fails/rekey_eco.rpt REKEY_DRC=build/rekey/fails/rekey_route_drc.rpt \
	     > build/rekey/fails/rekey_eco.log 2>&1; then \
	  echo "rekey_eco.tcl ran on a broken handle"; exit 1; fi
	grep "objects missing or unusable" build/rekey/fails/rekey_eco.log
	cat build/rekey/fails/rekey_eco.log $$(ls build/rekey/fails/rekey_eco.rpt 2>/dev/null) | grep -E 'entry_merge\[0\] (reaches|has a copy of its driver)'
	test ! -e build/rekey/fails/6_1_fill.odb
