# ------------------------------------------------------------------------------
# rekey.mk : re-key revision sources and bench
# ------------------------------------------------------------------------------

# The revision is the base with eco/patches/*.patch applied in name order to
# a copy under build/rekey/src, whose design.json names the copy's own files.
REKEY_SOURCE  = build/rekey/src
REKEY_DIRS    = rtl model tb tests designs constraints
REKEY_PATCHES = $(sort $(wildcard eco/patches/*.patch))
REKEY_INPUTS  = $(sort $(shell find $(REKEY_DIRS) -type f)) design.json $(REKEY_PATCHES) eco/rekey.mk

.PHONY: rekey-source rekey-bench rekey-xcheck rekey-unit ci-bench-rekey do-rekey-source

# The check runs on every call, since a patch taken out of the list leaves
# no newer file behind.
rekey-source:
	@test -f $(REKEY_SOURCE)/design.json && flow/unchanged build/rekey/source.stamp $(REKEY_INPUTS) \
	  || $(MAKE) --no-print-directory do-rekey-source
	@flow/unchanged --record build/rekey/source.stamp $(REKEY_INPUTS)

# Every hunk must apply at its own line with no fuzz, so a patch that has
# gone stale against the base stops the build instead of landing elsewhere.
do-rekey-source:
	rm -rf $(REKEY_SOURCE) build/rekey/source.stamp
	mkdir -p $(REKEY_SOURCE)
	cp -R $(REKEY_DIRS) design.json $(REKEY_SOURCE)/
	for patch in $(REKEY_PATCHES); do \
	  echo "== $$patch"; \
	  patch -d $(REKEY_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    > build/rekey/patch.log 2>&1 || { cat build/rekey/patch.log; exit 1; }; \
	  cat build/rekey/patch.log; \
	  if grep -q -E '^Hunk|FAILED|rej' build/rekey/patch.log; then \
	    echo "$$patch does not apply cleanly"; exit 1; fi; \
	done
	sed -i -E 's#"(rtl|model|tb|tests|designs|constraints)/#"$(REKEY_SOURCE)/\1/#g' $(REKEY_SOURCE)/design.json
	! grep -n -E '"(rtl|model|tb|tests|designs|constraints)/' $(REKEY_SOURCE)/design.json

# ==============================================================================
# Bench
# ==============================================================================
# The sign-off writes into build/rekey/signoff, beside the sources.
rekey-bench: rekey-source
	signoff run signoff/ite_eco.toml --only lock,design,bench --out build/rekey/signoff

# Four-state check of the copy, written into $(REKEY_SOURCE)/build/xcheck
rekey-xcheck: rekey-source
	$(REKEY_SOURCE)/tests/xcheck/run.sh

# The lock table's unit bench in the copy, outside CI like the base's
rekey-unit: rekey-source
	$(REKEY_SOURCE)/tests/lock_table/run.sh > build/rekey/unit_lock_table.log 2>&1 || true
	grep -E "^[0-9]+ passed, [0-9]+ failed$$" build/rekey/unit_lock_table.log | tee build/rekey/unit_lock_table.summary
	test -s build/rekey/unit_lock_table.summary && grep -q -E " 0 failed$$" build/rekey/unit_lock_table.summary \
	  || { tail -20 build/rekey/unit_lock_table.log; exit 1; }

# ==============================================================================
# Continuous integration
# ==============================================================================
# The revision's bench and four-state check run in ci-bench ahead of the
# base's bench. A failure of either leaves the base's benches of that call
# unrun.
ci-bench-rekey: rekey-bench rekey-xcheck

ci-bench: ci-bench-rekey
