# proofs that a change no port can show leaves the unit's outputs as they are,
# one change file each, reports in build/mutant_proofs

MUTANT_PROOFS_DIR = $(BUILD)/mutant_proofs
MUTANT_PROOF_CHANGES ?= $(sort $(wildcard checks/mutant_proofs/changes/*.change))
# Mutants are drawn on the head's RTL, so the changes are made in the head's sources.
MUTANT_PROOF_SOURCES ?= $(CURDIR)

include tools/mutant_proofs.mk

.PHONY: mutant-proofs

# Every change is tried, and the target fails unless each one is proved.
mutant-proofs: $(MUTANT_PROOF_SOURCES)/design.json
	@rm -rf $(MUTANT_PROOFS_DIR)
	@mkdir -p $(MUTANT_PROOFS_DIR)
	@for change in $(MUTANT_PROOF_CHANGES); do \
		MUTANT_PROOF_SOURCES=$(MUTANT_PROOF_SOURCES) $(MUTANT_PROOF_RUN) $$change $(MUTANT_PROOFS_DIR)/$$(basename $$change .change); \
	done
	@python3 checks/mutant_proofs/prove.py report --work $(MUTANT_PROOFS_DIR) \
		--report $(MUTANT_PROOFS_DIR)/report.txt $(MUTANT_PROOF_CHANGES)
