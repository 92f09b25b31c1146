# MUTANT PROOFS
# Proofs for the survivors of the mutants check, outside CI. Each run has its own folder under
# MUTANT_PROOF_DIR, and MUTANT_PROOF_TIME bounds each proof in seconds.
MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PROOF_TIME ?= 3600
MUTANT_PROOF_JOBS ?= 4
MUTANT_PROOF_SURVIVORS ?= all

.PHONY: mutant-proofs

mutant-proofs:
	MUTANT_PROOF_TIME=$(MUTANT_PROOF_TIME) MUTANT_PROOF_JOBS=$(MUTANT_PROOF_JOBS) \
	  scripts/mutant_proofs.sh $(MUTANT_PROOF_DIR) $(MUTANT_PROOF_SURVIVORS)
