# the mutant proofs, $(MUTANT_PROOF_RUN) CHANGE WORK_DIR for each change

MUTANT_PROOF_THREADS ?= 2
MUTANT_PROOF_WALL_S ?= 300

# eqcheck keeps about three processors busy whatever its thread count, so each of its runs is
# pinned to the last processors of the machine.
MUTANT_PROOF_CPUS ?= $(shell n=$$(nproc); echo $$((n > $(MUTANT_PROOF_THREADS) ? n - $(MUTANT_PROOF_THREADS) : 0))-$$((n - 1)))

# proofs at which eqcheck gave no answer, run in SymbiYosys instead (tools/README.rst)
MUTANT_PROOF_SYMBIYOSYS ?=

MUTANT_PROOF_RUN = MUTANT_PROOF_THREADS=$(MUTANT_PROOF_THREADS) MUTANT_PROOF_WALL_S=$(MUTANT_PROOF_WALL_S) \
	MUTANT_PROOF_CPUS=$(MUTANT_PROOF_CPUS) MUTANT_PROOF_SYMBIYOSYS="$(MUTANT_PROOF_SYMBIYOSYS)" \
	bash tools/mutant_proofs/prove.sh
