# Sequential equivalence proofs of the surviving mutants

THREADS ?= 4
PROOF_DIR := build/formal
PROOF_BUDGET_S ?= 1500

.PHONY: prove-mutants prove-mutants-self-test

prove-mutants:
	python3 formal/prove_mutants.py --work $(PROOF_DIR) --budget $(PROOF_BUDGET_S) --jobs $(THREADS)

prove-mutants-self-test:
	python3 formal/prove_mutants.py --self-test --work $(PROOF_DIR) --budget $(PROOF_BUDGET_S) --jobs $(THREADS)

# The same question put to the equivalence checker, for one mutant
include tools/mutant_proofs.mk
