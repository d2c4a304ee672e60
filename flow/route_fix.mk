# ------------------------------------------------------------------------------
# route_fix.mk : reroute of the top's last detailed-route markers
# ------------------------------------------------------------------------------

# Included by the Makefile. route-fix reads a variant's routed database and
# the router's final report, and writes its result into a variant of its own
# (ROUTE_FIX_TO), so the original stays as it is. The stage is not yet part
# of the final stage: on the slice its detailed route took up every net again
# (Routing of both levels, section 14).
ROUTE_FIX_VARIANT    ?= base
ROUTE_FIX_TO         ?= $(ROUTE_FIX_VARIANT)f
ROUTE_FIX_ITERATIONS ?= 10
ROUTE_FIX_THREADS    ?= 4
ROUTE_FIX_FROM        = build/ite/results/asap7/ite/$(ROUTE_FIX_VARIANT)
ROUTE_FIX_RESULTS     = build/ite/results/asap7/ite/$(ROUTE_FIX_TO)
ROUTE_FIX_REPORTS     = build/ite/reports/asap7/ite/$(ROUTE_FIX_TO)
ROUTE_FIX_RUN         = $(call ORFS,ite) NUM_CORES=$(ROUTE_FIX_THREADS) run RUN_SCRIPT=flow/ite/route_fix.tcl \
                        ROUTE_FIX_ITERATIONS=$(ROUTE_FIX_ITERATIONS)

.PHONY: route-fix route-fix-fails

route-fix:
	test -f $(ROUTE_FIX_FROM)/5_2_route.odb || { echo "$(ROUTE_FIX_FROM) has no 5_2_route.odb"; exit 1; }
	mkdir -p $(ROUTE_FIX_RESULTS) $(ROUTE_FIX_REPORTS)
	cp build/ite/reports/asap7/ite/$(ROUTE_FIX_VARIANT)/5_route_drc.rpt $(ROUTE_FIX_REPORTS)/5_route_drc.rpt
	cp $(ROUTE_FIX_FROM)/5_1_grt.sdc $(ROUTE_FIX_RESULTS)/5_1_grt.sdc
	$(ROUTE_FIX_RUN) FLOW_VARIANT=$(ROUTE_FIX_TO) RUN_LOG_NAME_STEM=5_2_route_fix \
	  ROUTE_FIX_INPUT=$(ROUTE_FIX_FROM)/5_2_route.odb ROUTE_FIX_DRC_IN=$(ROUTE_FIX_REPORTS)/5_route_drc.rpt \
	  ROUTE_FIX_OUTPUT=$(ROUTE_FIX_RESULTS)/5_2_route.odb ROUTE_FIX_DRC_OUT=$(ROUTE_FIX_REPORTS)/5_route_fix_drc.rpt

# ==============================================================================
# The stage must stop on a bad input
# ==============================================================================
# A report line in no known format stops it before the database is read,
# and a marker that names a net missing from the database once it is read.
# Neither writes a database.
ROUTE_FIX_FAILS = build/ite/route_fix_fails

route-fix-fails:
	test -f $(ROUTE_FIX_FROM)/5_2_route.odb || { echo "$(ROUTE_FIX_FROM) has no 5_2_route.odb"; exit 1; }
	mkdir -p $(ROUTE_FIX_FAILS)
	rm -f $(ROUTE_FIX_FAILS)/*.odb
	printf 'violation type: Short\n\tsrcs: net:VSS\n\tbox (1.0, 2.0) - (1.1, 2.1) on Layer M2\n' > $(ROUTE_FIX_FAILS)/unparsed.rpt
	printf 'violation type: Short\n\tsrcs: net:no_such_net\n\tbbox = (1.0000, 2.0000) - (1.1000, 2.1000) on Layer M2\n' > $(ROUTE_FIX_FAILS)/unknown_net.rpt
	for case in unparsed unknown_net; do \
	  if $(ROUTE_FIX_RUN) FLOW_VARIANT=route_fix_fails RUN_LOG_NAME_STEM=route_fix_$$case \
	       ROUTE_FIX_INPUT=$(ROUTE_FIX_FROM)/5_2_route.odb ROUTE_FIX_DRC_IN=$(ROUTE_FIX_FAILS)/$$case.rpt \
	       ROUTE_FIX_OUTPUT=$(ROUTE_FIX_FAILS)/$$case.odb ROUTE_FIX_DRC_OUT=$(ROUTE_FIX_FAILS)/$${case}_drc.rpt \
	       > $(ROUTE_FIX_FAILS)/$$case.log 2>&1; then \
	    echo "route_fix.tcl passed the $$case report"; exit 1; fi; \
	  test ! -e $(ROUTE_FIX_FAILS)/$$case.odb; \
	done
	grep "unparsed.rpt line 3: cannot parse" $(ROUTE_FIX_FAILS)/unparsed.log
	grep "unknown_net.rpt line 1: no net no_such_net" $(ROUTE_FIX_FAILS)/unknown_net.log

# ==============================================================================
# Supply via fix: must stop on a bad report
# ==============================================================================
# flow/ite/supply_via_fix.tcl runs before fill on the routed top
# (PRE_FILLCELL_TCL). Given a report line in no known format, or no report
# at all, it stops before it touches a database, so this target needs none.
SUPPLY_FIX_FAILS = build/ite/supply_fix_fails

.PHONY: supply-via-fix-fails
supply-via-fix-fails:
	mkdir -p $(SUPPLY_FIX_FAILS)
	printf 'violation type: Short\n\tsrcs: net:VSS net:n1\n\tbox (1.0, 2.0) - (1.1, 2.1) on Layer M4\n' > $(SUPPLY_FIX_FAILS)/unparsed.rpt
	echo 'source flow/ite/supply_via_fix.tcl' > $(SUPPLY_FIX_FAILS)/run.tcl
	for case in unparsed missing; do \
	  if env SCRIPTS_DIR=$(FLOW_HOME)/scripts REPORTS_DIR=$(SUPPLY_FIX_FAILS) \
	       SUPPLY_FIX_DRC_IN=$(SUPPLY_FIX_FAILS)/$$case.rpt \
	       openroad -exit -no_init -no_splash $(SUPPLY_FIX_FAILS)/run.tcl > $(SUPPLY_FIX_FAILS)/$$case.log 2>&1; then \
	    echo "supply_via_fix.tcl passed the $$case report"; exit 1; fi; \
	done
	grep "unparsed.rpt line 3: cannot parse" $(SUPPLY_FIX_FAILS)/unparsed.log
	grep "no DRC report .*missing.rpt" $(SUPPLY_FIX_FAILS)/missing.log
