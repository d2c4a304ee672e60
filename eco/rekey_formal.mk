# ------------------------------------------------------------------------------
# rekey_formal.mk : re-key revision models and lock table proofs
# ------------------------------------------------------------------------------

# Included by the Makefile after eco/rekey.mk. The targets run on the patched
# copy that rekey-source builds, on three threads at most.
.PHONY: rekey-model rekey-model-tests rekey-proofs rekey-proofs-wrong

# The copy's Murphi models, which fail on any error, deadlock, cover not hit
# or a run over 300 s. A copy without the REKEY bits in its models stops here.
rekey-model: rekey-source
	grep -q 'rule "REKEY held"' $(REKEY_SOURCE)/model/lock_protocol.m \
	  || { echo "$(REKEY_SOURCE)/model has no REKEY bits"; exit 1; }
	nice -n 10 $(MAKE) --no-print-directory -C $(REKEY_SOURCE)/model model \
	  BUILD=$(CURDIR)/build/rekey/model \
	  RUMUR_FLAGS="--threads 3 --deadlock-detection stuck --max-errors 1"

# The lock table cases made from the models' counterexamples, in a bench of
# their own beside the copy's lock table unit bench
rekey-model-tests: rekey-source
	sh $(REKEY_SOURCE)/tests/lock_table/run_rekey.sh > build/rekey/unit_lock_table_rekey.log 2>&1 || true
	grep -E "^[0-9]+ passed, [0-9]+ failed$$" build/rekey/unit_lock_table_rekey.log \
	  > build/rekey/unit_lock_table_rekey.summary || true
	cat build/rekey/unit_lock_table_rekey.summary
	test "$$(wc -l < build/rekey/unit_lock_table_rekey.summary)" -eq 1 \
	  && grep -q -E " 0 failed$$" build/rekey/unit_lock_table_rekey.summary \
	  || { tail -20 build/rekey/unit_lock_table_rekey.log; exit 1; }

# The table's own assertions, the table against its reference, and the table
# with the bits clear against the base table, each by k-induction
rekey-proofs: rekey-source
	nice -n 10 eco/formal/rekey_proofs.sh

# The same proofs on wrong tables, each of which must fail
rekey-proofs-wrong: rekey-source
	nice -n 10 eco/formal/rekey_proofs.sh --wrong
