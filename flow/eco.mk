# ------------------------------------------------------------------------------
# eco.mk : timing ECO on each level's routed database
# ------------------------------------------------------------------------------

# Included by the Makefile after LEVELS, RESULTS and ORFS. Each corner's
# sign-off SPEF can be given on the command line, for example
# make eco-ite ECO_SPEF_SLOW=... ECO_SPEF_FAST=...
ECO_THREADS ?= 4

define ECO_RULES
.PHONY: eco-$(1)
eco-$(1): $(call RESULTS,$(1))/6_eco.odb

$(call RESULTS,$(1))/6_eco.odb: $(call RESULTS,$(1))/6_final.odb flow/eco_repair.tcl
	$(call ORFS,$(1)) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco \
	  SLICE_VIEW_STAGE=final ECO_INPUT=$$< ECO_OUTPUT=$$@ ECO_SDC=constraints/$(1).sdc ECO_THREADS=$(ECO_THREADS)
endef
$(foreach level,$(LEVELS),$(eval $(call ECO_RULES,$(level))))
