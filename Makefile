# ------------------------------------------------------------------------------
# Makefile : Ventoux-ITE flow and checks
# ------------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

LEVELS  = ite_slice ite
# Levels whose final stage ends with a timing ECO against the sign-off's own
# parasitics (flow/eco.mk)
ECO_LEVELS = ite_slice ite
DESIGN  = $(if $(filter ite,$(1)),design.json,designs/$(1).json)
RESULTS = build/$(1)/results/asap7/$(1)/base
REPORTS = build/$(1)/reports/asap7/$(1)/base

# The platform sets DONT_USE_CELLS itself, so the list is given here. DFFHQx4
# has no scan twin, so every flop is mapped to DFFHQN. The scan flops stay
# usable, so that repair can size them once they are swapped in. The flow's
# own steps run one at a time, since some of their outputs have no rule.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* *DFFHQx4*
ORFS     = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=flow/$(1)/config.mk NUM_CORES=4 \
           DONT_USE_CELLS='$(DONT_USE)'

FLOW_SCRIPTS  = flow/common.mk flow/synth.tcl flow/sync_reset_map.v
PLACE_SCRIPTS = flow/post_floorplan.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
                flow/post_place.tcl flow/spares.tcl flow/pre_resize.tcl
CTS_SCRIPTS   = flow/backend.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_tree.tcl

.PHONY: all synth place route final views ci clean
all: final

# ==============================================================================
# Synthesis, placement, clock tree, routing and GDS
# ==============================================================================
# Each stamp holds the hash of its stage's inputs, and a stage reruns only
# when that content changes (flow/unchanged). The partition is built first,
# and the top on the partition's views.
# The top's tree and routes run on fourteen threads, everything else on four.
# Each count is fixed, since a run repeats exactly only at the same count.
ROUTE_THREADS_ite_slice = 4
ROUTE_THREADS_ite       = 14

STAGE = flow/unchanged $@ $^ || $(MAKE) --no-print-directory $(1); flow/unchanged --record $@ $^

define LEVEL_RULES
.PHONY: synth-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1)
.PHONY: do-synth-$(1) do-place-$(1) do-cts-$(1) do-grt-$(1) do-route-$(1) do-final-$(1)
synth-$(1): build/$(1)/synth.stamp
place-$(1): build/$(1)/place.stamp
cts-$(1): build/$(1)/cts.stamp
grt-$(1): build/$(1)/grt.stamp
route-$(1): build/$(1)/route.stamp
final-$(1): build/$(1)/final.stamp

build/$(1)/synth.stamp: $(call DESIGN,$(1)) $(shell flow/design_files $(call DESIGN,$(1))) \
                        constraints/$(1).sdc flow/$(1)/config.mk $(FLOW_SCRIPTS)
	$$(call STAGE,do-synth-$(1))

build/$(1)/place.stamp: build/$(1)/synth.stamp $(PLACE_SCRIPTS) scripts/ci_place_check.tcl \
                        $(filter-out flow/$(1)/clock.tcl flow/$(1)/route.tcl flow/$(1)/repair.tcl flow/$(1)/bumps.tcl flow/$(1)/final_report.tcl,$(wildcard flow/$(1)/*.tcl))
	$$(call STAGE,do-place-$(1))

build/$(1)/cts.stamp: build/$(1)/place.stamp $(CTS_SCRIPTS) flow/$(1)/clock.tcl $(wildcard flow/$(1)/repair.tcl)
	$$(call STAGE,do-cts-$(1))

build/$(1)/grt.stamp: build/$(1)/cts.stamp $(wildcard flow/$(1)/route.tcl)
	$$(call STAGE,do-grt-$(1))

build/$(1)/route.stamp: build/$(1)/grt.stamp $(wildcard flow/$(1)/final_report.tcl)
	$$(call STAGE,do-route-$(1))

build/$(1)/final.stamp: build/$(1)/route.stamp \
                        $(if $(filter $(1),$(ECO_LEVELS)),flow/eco_repair.tcl flow/eco_swap.tcl flow/eco.mk \
                          flow/ite/keep_wires.tcl flow/ite/drc_markers.tcl)
	$$(call STAGE,do-final-$(1))

do-synth-$(1):
	$(call ORFS,$(1)) clean_synth clean_floorplan clean_place
	$(call ORFS,$(1)) $(call RESULTS,$(1))/1_2_yosys.v
	flow/count_cells $(call REPORTS,$(1))/synth_stat.json | tee build/$(1)/synth_cells.txt
	test -e build/$(1)/first_synth_cells.txt || cp build/$(1)/synth_cells.txt build/$(1)/first_synth_cells.txt

do-place-$(1):
	$(call ORFS,$(1)) clean_floorplan clean_place
	$(call ORFS,$(1)) place
	$(call ORFS,$(1)) run RUN_SCRIPT=scripts/ci_place_check.tcl RUN_LOG_NAME_STEM=3_6_place_check

# The flow's own rules would restart from synthesis whenever a partition
# view is newer than the netlist, so the stages after placement run through
# its do- targets, which check no dependencies. Each stage keeps its
# database: the tree (4_cts), the global route (5_1_grt), and the detailed
# route with fill and the flow's report, kept as 6_routed. The final stage
# (the timing ECO and the GDS) starts from that copy each time, so that a
# change to the ECO alone reruns only the ECO.
do-cts-$(1):
	$(call ORFS,$(1)) clean_cts clean_route clean_finish
	$(call ORFS,$(1)) NUM_CORES=$(ROUTE_THREADS_$(1)) do-cts

do-grt-$(1):
	$(call ORFS,$(1)) clean_route clean_finish
	$(call ORFS,$(1)) NUM_CORES=$(ROUTE_THREADS_$(1)) do-grt

do-route-$(1):
	$(call ORFS,$(1)) clean_finish
	$(call ORFS,$(1)) NUM_CORES=$(ROUTE_THREADS_$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call ORFS,$(1)) NUM_CORES=$(ROUTE_THREADS_$(1)) do-finish
	cp $(call RESULTS,$(1))/6_final.odb $(call RESULTS,$(1))/6_routed.odb
	cp $(call RESULTS,$(1))/6_final.sdc $(call RESULTS,$(1))/6_routed.sdc

do-final-$(1):
	cp $(call RESULTS,$(1))/6_routed.odb $(call RESULTS,$(1))/6_final.odb
	cp $(call RESULTS,$(1))/6_routed.sdc $(call RESULTS,$(1))/6_final.sdc
	$(if $(filter $(1),$(ECO_LEVELS)),$(MAKE) --no-print-directory do-eco-$(1))
	$(call ORFS,$(1)) do-gds
endef
$(foreach level,$(LEVELS),$(eval $(call LEVEL_RULES,$(level))))

synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))

# ==============================================================================
# Partition views
# ==============================================================================
# One session for each corner: with several loaded, every view would get the
# slow corner's clock-to-output and hide hold misses at the top. Every stage
# of the top reads the routed partition's views (views), as sign-off, the
# flat timing and an ECO on the routed top read them. The placed partition's
# views (views_place), whose outline and pins are those of the routed one,
# serve CI's early check of the top's netlist. The views of the partition's tree after global route
# (views_tree) let a trial of the top's tree start while the partition's
# detailed route runs (SLICE_VIEW_STAGE=tree): a top balanced on them is off
# by the difference of the partition's estimated and extracted clock.
VIEW_CORNERS = slow typical fast

define VIEW_RULES
.PHONY: do-views-$(1)
build/ite_slice/$(2)/views.stamp: build/ite_slice/$(1).stamp flow/write_views.tcl
	$$(call STAGE,do-views-$(1))

do-views-$(1):
	mkdir -p build/ite_slice/$(2)
	for corner in $(VIEW_CORNERS); do \
	  $(call ORFS,ite_slice) run CORNERS=$$$$corner ITE_VIEW=1 VIEW_STAGE=$(1) \
	    RUN_SCRIPT=flow/write_views.tcl RUN_LOG_NAME_STEM=views_$(1)_$$$$corner; \
	done
endef
$(eval $(call VIEW_RULES,place,views_place))
$(eval $(call VIEW_RULES,final,views))

build/ite_slice/views_tree/views.stamp: build/ite_slice/grt.stamp flow/write_views.tcl
	$(call STAGE,do-views-tree)

.PHONY: do-views-tree
do-views-tree:
	mkdir -p build/ite_slice/views_tree
	for corner in $(VIEW_CORNERS); do \
	  $(call ORFS,ite_slice) run CORNERS=$$corner ITE_VIEW=1 VIEW_STAGE=tree \
	    RUN_SCRIPT=flow/write_views.tcl RUN_LOG_NAME_STEM=views_tree_$$corner; \
	done

views: build/ite_slice/views/views.stamp

# The top's stages hash the content of the views that they read, not the
# partition's stamps: a change to a script of the partition's stages that
# leaves its views as they were (the ECO script, which both levels share)
# reruns the partition's stages but none of the top's. The stamps stay
# order-only prerequisites, so that the partition is built first.
SLICE_VIEW_FILES = $(addprefix build/ite_slice/views/ite_slice,.lef _slow.lib _typical.lib _fast.lib)
$(SLICE_VIEW_FILES): build/ite_slice/views/views.stamp ;

build/ite/place.stamp: $(SLICE_VIEW_FILES) | build/ite_slice/views/views.stamp

# ==============================================================================
# Slice register window
# ==============================================================================
# Measured on the routed slice once it and its views are built, and read by
# the top's clock step. slice-window measures the slice's files as they
# stand and builds none of them, for a top run outside this Makefile.
SLICE_WINDOW         ?= build/ite/slice_window.tcl
SLICE_WINDOW_THREADS  = 2
export SLICE_WINDOW

build/ite/cts.stamp: $(SLICE_VIEW_FILES) $(SLICE_WINDOW) | build/ite_slice/final.stamp build/ite_slice/views/views.stamp

MEASURE_SLICE_WINDOW = scripts/slice_window.py --output $(SLICE_WINDOW) --log-dir build/ite_slice/window \
                         --threads $(SLICE_WINDOW_THREADS) \
                         --database $(call RESULTS,ite_slice)/6_final.odb \
                         --parasitics $(call RESULTS,ite_slice)/6_final.spef \
                         --lef build/ite_slice/views/ite_slice.lef \
                         --slow build/ite_slice/views/ite_slice_slow.lib \
                         --fast build/ite_slice/views/ite_slice_fast.lib

$(SLICE_WINDOW): build/ite_slice/final.stamp build/ite_slice/views/views.stamp constraints/ite_slice.sdc \
                 scripts/slice_window.py scripts/slice_window.tcl
	$(MEASURE_SLICE_WINDOW)

.PHONY: slice-window
slice-window:
	$(MEASURE_SLICE_WINDOW)

# Bump feed points of the routed top, for the static IR check
signoff/ite_bumps.toml: build/ite/final.stamp flow/ite/bumps.tcl
	BUMPS_ODB=$(call RESULTS,ite)/6_final.odb BUMPS_TOML=$@ \
	  openroad -exit -no_init -no_splash flow/ite/bumps.tcl

# ==============================================================================
# Continuous integration
# ==============================================================================
# The partition's flow and the benches run side by side. A signoff verdict of
# OPEN or PARTIAL exits 0, FAIL or ERROR does not.
SLICE_PLACED = $(call RESULTS,ite_slice)/3_place.odb
TOP_NETLIST  = $(call RESULTS,ite)/1_2_yosys.v

.PHONY: ci ci-bench ci-flow ci-early check-place-fails check-floorplan
ci:
	$(MAKE) --no-print-directory -k -j2 ci-bench xcheck ci-flow ci-early

ci-bench:
	signoff run signoff/ite_slice.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/ite.toml --only lock,design,bench,coverage,mutants

# Four-state check of the top from both resets at their minimum lengths,
# written into build/xcheck
.PHONY: xcheck
xcheck:
	tests/xcheck/run.sh

ci-flow: place-ite_slice check-place-fails check-floorplan supply-via-fix-fails

ci-early: build/ite_slice/place.stamp build/ite_slice/views_place/views.stamp build/ite/synth.stamp
	signoff run signoff/ite_slice.toml --early $(SLICE_PLACED)
	signoff run signoff/ite.toml --early $(TOP_NETLIST) -D slice_views=build/ite_slice/views_place

# The placement check must fail on an SDC that names a missing port.
check-place-fails: build/ite_slice/place.stamp
	cp constraints/ite_slice.sdc build/ite_slice/missing_port.sdc
	echo 'set_input_delay -max 100 -clock clk_core [get_ports no_such_port]' >> build/ite_slice/missing_port.sdc
	if $(call ORFS,ite_slice) run CHECK_SDC=build/ite_slice/missing_port.sdc \
	     RUN_SCRIPT=scripts/ci_place_check.tcl RUN_LOG_NAME_STEM=3_6_place_check_missing_port \
	     > build/ite_slice/missing_port.log 2>&1; then \
	  echo "placement check passed an SDC with a missing port"; exit 1; fi
	grep "get_ports no_such_port matches nothing" build/ite_slice/missing_port.log

check-floorplan: build/ite_slice/place.stamp
	CHECK_ODB=$(SLICE_PLACED) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# ==============================================================================
# Models, proofs and unit benches
# ==============================================================================
# These run outside CI. Each unit bench ends on "N passed, N failed", and a
# missing line or any failure stops the target.
.PHONY: model proofs unit pictures
model:
	$(MAKE) -C model model

proofs:
	formal/run_proofs.sh

UNIT_BENCHES = tests/mac_unit/run.sh tests/lock_table/run.sh tests/slice/run.sh tests/top/run_top_tb.sh

unit:
	for bench in $(UNIT_BENCHES); do \
	  log=build/unit_$$(basename $$(dirname $$bench)).log; \
	  echo "== $$bench"; \
	  $$bench > $$log 2>&1 || true; \
	  grep -E "[0-9]+ passed, [0-9]+ failed" $$log | tee $$log.summary; \
	  test -s $$log.summary && ! grep -vE " 0 failed$$" $$log.summary \
	    || { tail -20 $$log; exit 1; }; \
	done

# Layout pictures for runs/pictures, from the placed databases
pictures:
	scripts/picture.sh $(call RESULTS,ite_slice)/3_place.odb runs/pictures/ite_slice_placed.png
	scripts/picture.sh $(call RESULTS,ite)/3_place.odb runs/pictures/ite_placed.png

include flow/signoff.mk
include flow/eco.mk
include flow/route_fix.mk
include eco/rekey.mk
include eco/rekey_formal.mk
include eco/rekey_eco.mk
include flow/handoff.mk

clean:
	rm -rf $(addprefix build/,$(LEVELS))
