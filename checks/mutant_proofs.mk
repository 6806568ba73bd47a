# proofs that a change no port can show leaves the unit's outputs as they are,
# one change file each, reports in build/mutant_proofs

MUTANT_PROOFS_DIR = $(BUILD)/mutant_proofs
MUTANT_PROOF_CHANGES ?= $(sort $(wildcard checks/mutant_proofs/changes/*.change))
MUTANT_PROOF_TIMEOUT ?= 300

.PHONY: mutant-proofs

# Every change is tried, and the target fails unless each one is proved.
mutant-proofs:
	@mkdir -p $(MUTANT_PROOFS_DIR)
	@python3 checks/mutant_proofs/prove.py --work $(MUTANT_PROOFS_DIR) --timeout $(MUTANT_PROOF_TIMEOUT) \
		--report $(MUTANT_PROOFS_DIR)/report.txt $(MUTANT_PROOF_CHANGES)
