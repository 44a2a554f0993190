# Proofs that mutants which the benches cannot catch change no output: each mutant is a patch on a copy of the frozen
# RTL, and SymbiYosys compares the unit that holds it with its mutated copy (scripts/proofs/). Entries are UNIT:PATCH.

PROOF_DIR ?= build/proofs
PROOF_MUTANTS := scheduler:scripts/proofs/mutant_110.patch unpacker:scripts/proofs/unpacker_owed_slot_1_stuck.patch
PROOF_BAD_MUTANTS := scheduler:tests/cases/ingress_sched_lines_second_ready_stuck.patch \
	unpacker:tests/cases/ingress_unpacker_owed_bit_2_stuck.patch
PROOF_SOURCES := scripts/proofs/prove_mutant.sh scripts/proofs/miter_top.py \
	scripts/proofs/scheduler_pair.ys scripts/proofs/scheduler_mutant.sby \
	scripts/proofs/unpacker_pair.ys scripts/proofs/unpacker_mutant.sby

.PHONY: proof-mutants test-proof-mutants

proof-mutants: $(foreach entry,$(PROOF_MUTANTS),$(lastword $(subst :, ,$(entry)))) $(PROOF_SOURCES)
	@mkdir -p $(PROOF_DIR)
	@status=0; \
	for entry in $(PROOF_MUTANTS); do \
	  unit=$${entry%%:*}; \
	  patch_file=$${entry#*:}; \
	  name=$$(basename $$patch_file .patch); \
	  scripts/proofs/prove_mutant.sh $$unit $$patch_file $(PROOF_DIR)/$$name > $(PROOF_DIR)/$$name.log 2>&1 || status=1; \
	  cat $(PROOF_DIR)/$$name.log; \
	done; \
	exit $$status

# The check must refuse each mutant that changes an output, with a trace that tells the copies apart
test-proof-mutants: $(foreach entry,$(PROOF_BAD_MUTANTS),$(lastword $(subst :, ,$(entry)))) $(PROOF_SOURCES)
	@mkdir -p $(PROOF_DIR)
	@status=0; \
	for entry in $(PROOF_BAD_MUTANTS); do \
	  unit=$${entry%%:*}; \
	  patch_file=$${entry#*:}; \
	  name=$$(basename $$patch_file .patch); \
	  scripts/proofs/prove_mutant.sh $$unit $$patch_file $(PROOF_DIR)/test_$$name > $(PROOF_DIR)/test_$$name.log 2>&1; \
	  result=$$?; \
	  cat $(PROOF_DIR)/test_$$name.log; \
	  if [ $$result -eq 1 ] && grep -q "^proof .*: FAIL, a trace breaks the proof (.*outputs_equal fails at step" \
	      $(PROOF_DIR)/test_$$name.log; then \
	    echo "test-proof-mutants: $$name, which changes an output, is refused"; \
	  else \
	    echo "test-proof-mutants: FAIL, $$name gave exit $$result, see $(PROOF_DIR)/test_$$name.log"; status=1; \
	  fi; \
	done; \
	exit $$status
