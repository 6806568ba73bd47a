# the mutant proofs on release 3.0's copy of the RTL, reports in build/mutant_proofs_taps32

TAPS32_MUTANT_PROOFS_DIR = $(BUILD)/mutant_proofs_taps32
TAPS32_PROOF_SOURCES = $(BUILD)/taps32_proof_src

# A proof elaborates its unit alone, at the unit's own parameter defaults. The proofs' copy is
# therefore release 3.0's copy with TAPS = 32 also in each unit that blff passes TAPS to, and
# the copy is refused if blff passes it to a unit that the edit missed.
$(TAPS32_PROOF_SOURCES)/design.json: $(BUILD)/taps32_src/sources.sha256
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r $(BUILD)/taps32_src/rtl $(BUILD)/taps32_src/design.json $(@D)/
	@passed=$$(grep -c '^ *\.TAPS *(TAPS)' $(@D)/rtl/blff.sv); \
	units=$$(grep -l '^  parameter int TAPS = 24$$' $(@D)/rtl/*.sv); \
	[ "$$(echo $$units | wc -w)" = "$$passed" ] \
		|| { echo "release 3.0 proofs: blff passes TAPS to $$passed units, $$(echo $$units | wc -w) have TAPS = 24"; exit 1; }; \
	sed -i 's/^  parameter int TAPS = 24$$/  parameter int TAPS = 32/' $$units; \
	echo "release 3.0 proofs: TAPS = 32 in $$(basename -a $$units | paste -sd ' ')"

.PHONY: taps32-mutant-proofs

taps32-mutant-proofs: $(TAPS32_PROOF_SOURCES)/design.json
	@$(MAKE) --no-print-directory mutant-proofs MUTANT_PROOF_SOURCES=$(abspath $(TAPS32_PROOF_SOURCES)) \
		MUTANT_PROOFS_DIR=$(TAPS32_MUTANT_PROOFS_DIR)
