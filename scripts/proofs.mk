# Proofs that mutants which the benches cannot catch change no output: each mutant is a patch on a copy of the frozen
# RTL, and SymbiYosys compares the ingress scheduler with its mutated copy (scripts/proofs/).

PROOF_DIR ?= build/proofs
PROOF_MUTANTS := scripts/proofs/mutant_110.patch
PROOF_BAD_MUTANT := tests/cases/ingress_sched_lines_second_ready_stuck.patch
PROOF_SOURCES := scripts/proofs/prove_mutant.sh scripts/proofs/scheduler_pair.ys scripts/proofs/miter_top.py \
	scripts/proofs/scheduler_mutant.sby

.PHONY: proof-mutants test-proof-mutants

proof-mutants: $(PROOF_MUTANTS) $(PROOF_SOURCES)
	@mkdir -p $(PROOF_DIR)
	@status=0; \
	for patch_file in $(PROOF_MUTANTS); do \
	  name=$$(basename $$patch_file .patch); \
	  scripts/proofs/prove_mutant.sh $$patch_file $(PROOF_DIR)/$$name > $(PROOF_DIR)/$$name.log 2>&1 || status=1; \
	  cat $(PROOF_DIR)/$$name.log; \
	done; \
	exit $$status

# The check must refuse a mutant that changes an output, with a trace that tells the copies apart
test-proof-mutants: $(PROOF_BAD_MUTANT) $(PROOF_SOURCES)
	@mkdir -p $(PROOF_DIR)
	@scripts/proofs/prove_mutant.sh $(PROOF_BAD_MUTANT) $(PROOF_DIR)/test > $(PROOF_DIR)/test.log 2>&1; \
	status=$$?; \
	cat $(PROOF_DIR)/test.log; \
	if [ $$status -eq 1 ] && grep -q "^proof .*: FAIL, a trace breaks the proof (.*outputs_equal fails at step" $(PROOF_DIR)/test.log; then \
	  echo "test-proof-mutants: the mutant that changes an output is refused"; \
	else \
	  echo "test-proof-mutants: FAIL, exit $$status, see $(PROOF_DIR)/test.log"; exit 1; \
	fi
