# ------------------------------------------------------------------------------
# handoff.mk : hand-off views of the base and re-key revisions
# ------------------------------------------------------------------------------

# Included by the Makefile after eco/rekey_eco.mk. Every view is written anew
# from the routed databases, the slice's once for both revisions, and each
# revision's folder gets its own copy of the slice's views and a manifest.

# ==============================================================================
# Inputs and settings
# ==============================================================================
HANDOFF_OUT        ?= build/handoff
HANDOFF_REVISIONS  ?= base rekey

# databases and the SDC their modes are read from
HANDOFF_SLICE_ODB  ?= $(call RESULTS,ite_slice)/6_final.odb
HANDOFF_SLICE_SDC  ?= constraints/ite_slice.sdc
HANDOFF_ODB_base   ?= $(call RESULTS,ite)/6_final.odb
HANDOFF_SDC_base   ?= constraints/ite.sdc
HANDOFF_ODB_rekey  ?= $(REKEY_RESULTS)/6_final.odb
HANDOFF_SDC_rekey  ?= $(REKEY_SOURCE)/constraints/ite.sdc

# corners by the flow's names, modes, threads of each session
HANDOFF_CORNERS    ?= slow typical fast
HANDOFF_MODES      ?= func shift
HANDOFF_THREADS    ?= 4

HANDOFF_WORK        = $(HANDOFF_OUT)/work
HANDOFF_SLICE_VIEWS = $(HANDOFF_WORK)/ite_slice/views

HANDOFF_INPUTS = slice:database:$(HANDOFF_SLICE_ODB) slice:SDC:$(HANDOFF_SLICE_SDC) \
                 $(foreach revision,$(HANDOFF_REVISIONS),$(revision):database:$(HANDOFF_ODB_$(revision)) \
                                                         $(revision):SDC:$(HANDOFF_SDC_$(revision)))

# ==============================================================================
# Sessions of one level
# ==============================================================================
# Arguments: level, database, SDC, work folder, views folder, settings. The
# layout session writes the DEF that the flow's own GDS step streams, and
# the models read the func SDC that the mode sessions write.
HANDOFF_RUN = $(call ORFS,$(1)) NUM_CORES=$(HANDOFF_THREADS) WORK_HOME=$(2) $(3)

define HANDOFF_LEVEL
	rm -rf $(4) $(5)
	mkdir -p $(4) $(5)
	scripts/handoff_manifest record $(2) > $(4)/run.txt

	@echo "== handoff $(1) layout $$(date -u +%T)"
	$(call HANDOFF_RUN,$(1),$(4),$(6)) run RUN_SCRIPT=flow/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_layout \
	  HANDOFF_STEP=layout HANDOFF_ODB=$(2) HANDOFF_DIR=$(5) CORNERS=$(firstword $(HANDOFF_CORNERS))

	@echo "== handoff $(1) GDS $$(date -u +%T)"
	$(call HANDOFF_RUN,$(1),$(4),$(6)) do-gds
	mv $(4)/results/asap7/$(1)/base/6_final.gds $(5)/$(1).gds
	rm -f $(4)/results/asap7/$(1)/base/6_1_merged.gds

	for mode in $(HANDOFF_MODES); do \
	  echo "== handoff $(1) mode $$mode $$(date -u +%T)"; \
	  $(call HANDOFF_RUN,$(1),$(4),$(6)) run RUN_SCRIPT=flow/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_$$mode \
	    HANDOFF_STEP=mode HANDOFF_ODB=$(2) HANDOFF_DIR=$(5) HANDOFF_SDC=$(3) SIGNOFF_MODE=$$mode \
	    CORNERS='$(HANDOFF_CORNERS)'; \
	done

	for corner in $(HANDOFF_CORNERS); do \
	  echo "== handoff $(1) corner $$corner $$(date -u +%T)"; \
	  $(call HANDOFF_RUN,$(1),$(4),$(6)) run RUN_SCRIPT=flow/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    HANDOFF_STEP=corner HANDOFF_ODB=$(2) HANDOFF_DIR=$(5) CORNERS=$$corner; \
	done
	@echo "== handoff $(1) done $$(date -u +%T)"
endef

# The top reads the slice's hand-off views in place of the flow's, and its
# GDS takes in the slice's.
HANDOFF_TOP_SETTINGS = BLOCK_LEFS=$(1)/ite_slice.lef ADDITIONAL_GDS=$(1)/ite_slice.gds \
                       BLOCK_SLOW_LIBS=$(1)/ite_slice_slow.lib BLOCK_TYPICAL_LIBS=$(1)/ite_slice_typical.lib \
                       BLOCK_FAST_LIBS=$(1)/ite_slice_fast.lib

# ==============================================================================
# Targets
# ==============================================================================
.PHONY: handoff handoff-inputs handoff-ite_slice $(addprefix handoff-,$(HANDOFF_REVISIONS))

# One session at a time, so that no more than HANDOFF_THREADS run
handoff:
	$(MAKE) --no-print-directory -j1 handoff-inputs handoff-ite_slice $(addprefix handoff-,$(HANDOFF_REVISIONS))

# Every input is checked before the first session
handoff-inputs:
	status=0; \
	for input in $(HANDOFF_INPUTS); do \
	  owner=$$(echo $$input | cut -d: -f1); \
	  kind=$$(echo $$input | cut -d: -f2); \
	  path=$$(echo $$input | cut -d: -f3-); \
	  if [ -z "$$path" ]; then \
	    echo "handoff: no $$kind given for $$owner"; status=1; \
	  elif [ ! -s "$$path" ]; then \
	    echo "handoff: $$kind of $$owner missing or empty: $$path"; status=1; \
	  fi; \
	done; \
	exit $$status

handoff-ite_slice:
	$(call HANDOFF_LEVEL,ite_slice,$(HANDOFF_SLICE_ODB),$(HANDOFF_SLICE_SDC),$(HANDOFF_WORK)/ite_slice,$(HANDOFF_SLICE_VIEWS))

define HANDOFF_REVISION
handoff-$(1): handoff-ite_slice
	rm -rf $(HANDOFF_OUT)/$(1)
	mkdir -p $(HANDOFF_OUT)/$(1)
	cp -pR $(HANDOFF_SLICE_VIEWS) $(HANDOFF_OUT)/$(1)/ite_slice
	$$(call HANDOFF_LEVEL,ite,$$(HANDOFF_ODB_$(1)),$$(HANDOFF_SDC_$(1)),$(HANDOFF_WORK)/$(1),$(HANDOFF_OUT)/$(1)/ite,$$(call HANDOFF_TOP_SETTINGS,$(HANDOFF_OUT)/$(1)/ite_slice))
	scripts/handoff_manifest write $(HANDOFF_OUT)/$(1) '$(HANDOFF_CORNERS)' '$(HANDOFF_MODES)' \
	  ite_slice=$(HANDOFF_WORK)/ite_slice/run.txt ite=$(HANDOFF_WORK)/$(1)/run.txt
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call HANDOFF_REVISION,$(revision))))

# ==============================================================================
# The target must stop on bad inputs
# ==============================================================================
# A missing database stops it before the first session. On a set of small
# stand-in views the manifest is written, and once one of them is emptied it
# is not.
HANDOFF_FAILS = $(HANDOFF_WORK)/fails
HANDOFF_VIEWS = .gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)

.PHONY: handoff-fails
handoff-fails:
	rm -rf $(HANDOFF_FAILS)
	mkdir -p $(HANDOFF_FAILS)
	if $(MAKE) --no-print-directory handoff-inputs HANDOFF_ODB_rekey=$(HANDOFF_FAILS)/6_final.odb \
	     > $(HANDOFF_FAILS)/inputs.log 2>&1; then \
	  echo "handoff-inputs passed a missing database"; exit 1; fi
	grep "database of rekey missing or empty: $(HANDOFF_FAILS)/6_final.odb" $(HANDOFF_FAILS)/inputs.log

	printf 'commit none\ndatabase none\ndatabase_sha256 none\n' > $(HANDOFF_FAILS)/run.txt
	for level in ite_slice ite; do \
	  mkdir -p $(HANDOFF_FAILS)/views/$$level; \
	  for view in $(HANDOFF_VIEWS); do echo stand-in > $(HANDOFF_FAILS)/views/$$level/$$level$$view; done; \
	done
	scripts/handoff_manifest write $(HANDOFF_FAILS)/views '$(HANDOFF_CORNERS)' '$(HANDOFF_MODES)' \
	  ite_slice=$(HANDOFF_FAILS)/run.txt ite=$(HANDOFF_FAILS)/run.txt

	: > $(HANDOFF_FAILS)/views/ite/ite_$(lastword $(HANDOFF_CORNERS)).spef
	if scripts/handoff_manifest write $(HANDOFF_FAILS)/views '$(HANDOFF_CORNERS)' '$(HANDOFF_MODES)' \
	     ite_slice=$(HANDOFF_FAILS)/run.txt ite=$(HANDOFF_FAILS)/run.txt > $(HANDOFF_FAILS)/manifest.log 2>&1; then \
	  echo "handoff_manifest passed an empty view"; exit 1; fi
	grep "ite/ite_$(lastword $(HANDOFF_CORNERS)).spef missing or empty" $(HANDOFF_FAILS)/manifest.log
	test ! -e $(HANDOFF_FAILS)/views/manifest.txt
