# checks run on every landing

CI_STEPS = ci-cases ci-signoff ci-mutant-proofs ci-flow ci-equivalence ci-early ci-eco
CI_OUT = $(BUILD)/ci

.PHONY: ci cases $(CI_STEPS)

# The steps run one after another, and each one's verdict is counted, so that a failure early on
# does not hide the state of the others.
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "$$step: passed"; \
		else failed=$$((failed + 1)); echo "$$step: FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# the flops without reset that no bench run can show, proved equal to the RTL as written
ci-mutant-proofs:
	$(MAKE) --no-print-directory mutant-proofs

ci-equivalence: ci-flow
	$(MAKE) --no-print-directory equivalence

ci-early: ci-flow
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/scan_stitch/$(DESIGN).def --out $(BUILD)/signoff/early

# Release 1.1: release 1.0 rebuilt from the committed files, the ECO on its routed layout, the
# committed [frozen] list against the ECO's, and the ECO's netlist proved equal to the RTL.
ci-eco: synth
	$(MAKE) --no-print-directory eco frozen-check
	$(MAKE) --no-print-directory equivalence-eco

# reference model and the generated test cases
cases:
	python3 model/test_model.py
	python3 tests/cases/gen_cases.py

# The committed cases must be what the generator writes from the committed model.
ci-cases: cases
	git diff --exit-code --stat -- tests/cases
