# ------------------------------------------------------------------------------
# signoff.mk : own measurements beside the sign-off command
# ------------------------------------------------------------------------------

# Included by the Makefile. Every input is a variable, and by default points
# at what a signoff run of each level leaves under build/signoff. A SPEF name
# holds % for the corner (SS, FF, TT). Each session's log goes to
# $(CHECK_LOGS), and only the verdict lines are echoed. check-targets-fail
# shows the SLVT, clock slew, all-sink skew and reset path checks failing on
# bad inputs.
#
#   SIGNOFF_OUT                the signoff command's output folder
#   CHECK_SLICE_ODB            the slice's routed database
#   CHECK_SLICE_NETLIST        the slice's final netlist
#   CHECK_SLICE_SPEF           the slice's parasitics per corner, or empty to
#                              estimate the slice alone from its placement
#   CHECK_SLICE_FLOORPLAN_ODB  the slice's floorplan, for utilization
#   CHECK_TOP_ODB              the top's routed database, for the channels
#   CHECK_TOP_NETLIST          the top's final netlist
#   CHECK_TOP_SPEF             the top's parasitics per corner
#   CHECK_MODES                modes, each read from its level's SDC
#   CHECK_CLOCK_CORNERS        corners of the clock tree check
#   CHECK_FLAT_CORNERS         corners of flat timing
#   CHECK_RESET_CORNERS        corners of the reset assertion path
#   CHECK_TIMEOUT              time-out of one session, in seconds
#   CHECK_LOGS                 folder of the logs

SIGNOFF_OUT                ?= build/signoff
CHECK_SLICE_ODB            ?= $(SIGNOFF_OUT)/ite_slice/layout/final.odb
CHECK_SLICE_NETLIST        ?= $(SIGNOFF_OUT)/ite_slice/layout/final.v
CHECK_SLICE_SPEF           ?= $(SIGNOFF_OUT)/ite_slice/parasitics/%.spef
CHECK_SLICE_FLOORPLAN_ODB  ?= build/ite_slice/results/asap7/ite_slice/base/2_1_floorplan.odb
CHECK_TOP_ODB              ?= $(SIGNOFF_OUT)/ite/layout/final.odb
CHECK_TOP_NETLIST          ?= $(SIGNOFF_OUT)/ite/layout/final.v
CHECK_TOP_SPEF             ?= $(SIGNOFF_OUT)/ite/parasitics/%.spef
CHECK_MODES                ?= func shift
CHECK_CLOCK_CORNERS        ?= SS FF TT
CHECK_FLAT_CORNERS         ?= SS FF
CHECK_RESET_CORNERS        ?= SS TT FF
CHECK_TIMEOUT              ?= 3600
CHECK_LOGS                 ?= build/scripts/checks

OPENROAD_CHECK = timeout $(CHECK_TIMEOUT) openroad -exit -no_init -no_splash -threads 4
STA_CHECK      = timeout $(CHECK_TIMEOUT) sta -exit -no_init -no_splash -threads 4
VERDICTS       = grep -E '^(READ|PASS|FAIL|NOTE)' $$log || true

.PHONY: check-targets check-clock-tree check-flat-timing check-reset-path check-figures check-targets-fail

# Every measurement runs, and the first failure fails the target at the end
check-targets:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k check-clock-tree check-flat-timing \
	  check-reset-path check-figures

# ==============================================================================
# Clock tree: the slice alone, then the hierarchy flat
# ==============================================================================
check-clock-tree:
	mkdir -p $(CHECK_LOGS)
	status=0; \
	for corner in $(CHECK_CLOCK_CORNERS); do \
	  for mode in $(CHECK_MODES); do \
	    log=$(CHECK_LOGS)/clock_tree_ite_slice_$${corner}_$$mode.log; \
	    echo "== clock tree, ite_slice, $$corner, $$mode"; \
	    CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_ODB=$(CHECK_SLICE_ODB) \
	    CLOCK_SPEF=$(subst %,$$corner,$(CHECK_SLICE_SPEF)) \
	      $(OPENROAD_CHECK) scripts/check_clock_tree.tcl > $$log 2>&1 || status=1; \
	    $(VERDICTS); \
	    log=$(CHECK_LOGS)/clock_tree_ite_$${corner}_$$mode.log; \
	    echo "== clock tree, ite flat, $$corner, $$mode"; \
	    CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	    CLOCK_NETLIST=$(CHECK_TOP_NETLIST) CLOCK_BLOCK_NETLIST=$(CHECK_SLICE_NETLIST) \
	    CLOCK_SPEF=$(subst %,$$corner,$(CHECK_TOP_SPEF)) CLOCK_BLOCK_SPEF=$(subst %,$$corner,$(CHECK_SLICE_SPEF)) \
	      $(STA_CHECK) scripts/check_clock_tree.tcl > $$log 2>&1 || status=1; \
	    $(VERDICTS); \
	  done; \
	done; \
	exit $$status

# ==============================================================================
# Flat timing
# ==============================================================================
check-flat-timing:
	mkdir -p $(CHECK_LOGS)
	status=0; \
	for corner in $(CHECK_FLAT_CORNERS); do \
	  for mode in $(CHECK_MODES); do \
	    log=$(CHECK_LOGS)/flat_timing_$${corner}_$$mode.log; \
	    echo "== flat timing, $$corner, $$mode"; \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	    FLAT_NETLIST=$(CHECK_TOP_NETLIST) FLAT_BLOCK_NETLIST=$(CHECK_SLICE_NETLIST) \
	    FLAT_SPEF=$(subst %,$$corner,$(CHECK_TOP_SPEF)) FLAT_BLOCK_SPEF=$(subst %,$$corner,$(CHECK_SLICE_SPEF)) \
	      $(STA_CHECK) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    $(VERDICTS); \
	  done; \
	done; \
	exit $$status

# ==============================================================================
# Reset assertion: the slice alone, then the hierarchy flat
# ==============================================================================
check-reset-path:
	mkdir -p $(CHECK_LOGS)
	status=0; \
	for corner in $(CHECK_RESET_CORNERS); do \
	  log=$(CHECK_LOGS)/reset_path_ite_slice_$$corner.log; \
	  echo "== reset path, ite_slice, $$corner"; \
	  RESET_CORNER=$$corner RESET_ODB=$(CHECK_SLICE_ODB) RESET_SPEF=$(subst %,$$corner,$(CHECK_SLICE_SPEF)) \
	    $(OPENROAD_CHECK) scripts/check_reset_path.tcl > $$log 2>&1 || status=1; \
	  $(VERDICTS); \
	  log=$(CHECK_LOGS)/reset_path_ite_$$corner.log; \
	  echo "== reset path, ite flat, $$corner"; \
	  RESET_CORNER=$$corner \
	  RESET_NETLIST=$(CHECK_TOP_NETLIST) RESET_BLOCK_NETLIST=$(CHECK_SLICE_NETLIST) \
	  RESET_SPEF=$(subst %,$$corner,$(CHECK_TOP_SPEF)) RESET_BLOCK_SPEF=$(subst %,$$corner,$(CHECK_SLICE_SPEF)) \
	    $(STA_CHECK) scripts/check_reset_path.tcl > $$log 2>&1 || status=1; \
	  $(VERDICTS); \
	done; \
	exit $$status

# ==============================================================================
# SLVT share, slice outline and channels
# ==============================================================================
check-figures:
	mkdir -p $(CHECK_LOGS)
	log=$(CHECK_LOGS)/targets.log; \
	TARGETS_SLICE=$(CHECK_SLICE_ODB) TARGETS_SLICE_FLOORPLAN=$(CHECK_SLICE_FLOORPLAN_ODB) TARGETS_TOP=$(CHECK_TOP_ODB) \
	  $(OPENROAD_CHECK) scripts/check_targets.tcl > $$log 2>&1 || status=1; \
	$(VERDICTS); \
	exit $${status:-0}

# ==============================================================================
# The checks must fail on bad inputs
# ==============================================================================
check-targets-fail:
	mkdir -p $(CHECK_LOGS)
	if TARGETS_SLICE=tests/scripts/slvt_heavy.v $(OPENROAD_CHECK) scripts/check_targets.tcl \
	     > $(CHECK_LOGS)/targets_slvt_heavy.log 2>&1; then \
	  echo "check_targets.tcl passed a netlist that is 75% SLVT"; exit 1; fi
	grep '^FAIL  slvt/ite_slice' $(CHECK_LOGS)/targets_slvt_heavy.log
	if CLOCK_CORNER=SS CLOCK_MODE=func CLOCK_ODB=$(CHECK_SLICE_ODB) CLOCK_SDC=tests/scripts/clock_slew_limit.sdc \
	     $(OPENROAD_CHECK) scripts/check_clock_tree.tcl > $(CHECK_LOGS)/clock_slew_limit.log 2>&1; then \
	  echo "check_clock_tree.tcl passed a 20 ps clock slew limit"; exit 1; fi
	grep '^FAIL  clock_slew' $(CHECK_LOGS)/clock_slew_limit.log
	if CLOCK_CORNER=SS CLOCK_MODE=func CLOCK_ODB=$(CHECK_SLICE_ODB) CLOCK_SPEF=$(subst %,SS,$(CHECK_SLICE_SPEF)) \
	     CLOCK_SDC=tests/scripts/sram_clock_late.sdc \
	     $(OPENROAD_CHECK) scripts/check_clock_tree.tcl > $(CHECK_LOGS)/sram_clock_late.log 2>&1; then \
	  echo "check_clock_tree.tcl passed an SRAM clocked far behind the other sinks"; exit 1; fi
	grep '^FAIL  ite_slice/skew_all' $(CHECK_LOGS)/sram_clock_late.log
	if RESET_CORNER=SS RESET_ODB=$(CHECK_SLICE_ODB) RESET_SPEF=$(subst %,SS,$(CHECK_SLICE_SPEF)) \
	     RESET_SDC=tests/scripts/reset_clear_slow.sdc \
	     $(OPENROAD_CHECK) scripts/check_reset_path.tcl > $(CHECK_LOGS)/reset_clear_slow.log 2>&1; then \
	  echo "check_reset_path.tcl passed a synchronizer slower than a core period"; exit 1; fi
	grep '^FAIL  reset/SS' $(CHECK_LOGS)/reset_clear_slow.log
	if RESET_CORNER=SS RESET_NETLIST=$(CHECK_TOP_NETLIST) RESET_BLOCK_NETLIST=$(CHECK_SLICE_NETLIST) \
	     RESET_SPEF=$(CHECK_LOGS)/no_such.spef RESET_BLOCK_SPEF=$(subst %,SS,$(CHECK_SLICE_SPEF)) \
	     $(STA_CHECK) scripts/check_reset_path.tcl > $(CHECK_LOGS)/reset_no_spef.log 2>&1; then \
	  echo "check_reset_path.tcl passed without the top's SPEF"; exit 1; fi
	grep '^FAIL  read .*RESET_SPEF' $(CHECK_LOGS)/reset_no_spef.log

# ==============================================================================
# Scan shift of the final netlists
# ==============================================================================
SCAN_SLICE_CHAINS ?= $(call RESULTS,ite_slice)/scan_chains.txt
SCAN_TOP_CHAINS   ?= $(call RESULTS,ite)/scan_chains.txt

.PHONY: check-scan
check-scan:
	mkdir -p $(CHECK_LOGS)
	tests/scan/self_test.sh ite_slice $(CHECK_SLICE_NETLIST) $(SCAN_SLICE_CHAINS) \
	  > $(CHECK_LOGS)/scan_ite_slice.log 2>&1 || { tail -20 $(CHECK_LOGS)/scan_ite_slice.log; exit 1; }
	tail -3 $(CHECK_LOGS)/scan_ite_slice.log
	SLICE_NETLIST=$(CHECK_SLICE_NETLIST) SLICE_CHAINS=$(SCAN_SLICE_CHAINS) \
	  tests/scan/self_test.sh ite $(CHECK_TOP_NETLIST) $(SCAN_TOP_CHAINS) \
	  > $(CHECK_LOGS)/scan_ite.log 2>&1 || { tail -20 $(CHECK_LOGS)/scan_ite.log; exit 1; }
	tail -3 $(CHECK_LOGS)/scan_ite.log

# ==============================================================================
# Sign-off of every level
# ==============================================================================
# The partition's sign-off runs beside the top's flow, which needs only the
# partition's routed views. The top's sign-off, the re-key revision's ECO and
# sign-off and the scripts follow, and the hand-off views of both revisions
# come last (flow/handoff.mk). Every step runs, and the target fails at the
# end if one did. Thread counts are pinned: the top's tree and routes take
# fourteen, and each sign-off run takes SIGNOFF_JOBS tools at a time.
SIGNOFF_JOBS ?= 3

.PHONY: signoff signoff-ite_slice signoff-ite signoff-ite_eco
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-ite_slice build/ite/final.stamp || status=1; \
	$(MAKE) --no-print-directory -k signoff-ite signoff-ite_eco check-targets check-scan || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

signoff-ite_slice: build/ite_slice/final.stamp
	signoff run signoff/ite_slice.toml --record -j $(SIGNOFF_JOBS)

signoff-ite: build/ite/final.stamp signoff/ite_bumps.toml
	signoff run signoff/ite.toml --record -j $(SIGNOFF_JOBS)

signoff-ite_eco: build/rekey/eco.stamp
	signoff run signoff/ite_eco.toml --record -j $(SIGNOFF_JOBS)
