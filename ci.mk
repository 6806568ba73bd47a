# checks run on every landing

CI_STEPS = ci-cases ci-grade-cases ci-taps32-cases ci-fill-faults ci-signoff ci-mutant-proofs ci-units ci-flow ci-equivalence ci-early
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

# the head's RTL, testbench, coverage and mutants, on release 2.0's configuration, the locked bench
# at 6.65 ns on the 150 MHz grade's cases, on release 2.1's, and at 32 taps on the derivative's
# cases and copy of the RTL, on release 3.0's
ci-signoff:
	signoff run $(COMPACT_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	signoff run $(FAST_CONFIG) --only design,bench --out $(BUILD)/signoff/ci_fast
	$(MAKE) --no-print-directory taps32-sources
	signoff run $(TAPS32_CONFIG) --only design,bench --out $(BUILD)/signoff/ci_taps32

# Release 1.3 on its copy of the sources: its model's tests, its cases as its generator writes
# them, and its bench on its RTL, and release 1.4's patched copy equal to the head. Run by hand at
# commit 44c9f4c, since the head's RTL no longer takes the patches back out.
ci-eco: release-1.3-sources check-fold
	cd $(RELEASE_1_3_SOURCES) && python3 model/test_model.py
	rm -rf $(CI_OUT)/release_1_3_cases && mkdir -p $(CI_OUT)/release_1_3_cases
	cp -r $(RELEASE_1_3_SOURCES)/tests $(RELEASE_1_3_SOURCES)/model $(CI_OUT)/release_1_3_cases/
	python3 $(CI_OUT)/release_1_3_cases/tests/cases/gen_cases.py
	diff -r -x __pycache__ $(RELEASE_1_3_SOURCES)/tests/cases $(CI_OUT)/release_1_3_cases/tests/cases
	signoff run signoff/$(DESIGN).toml --only design,bench --out $(BUILD)/signoff/ci_1_3

# the flops without reset that no bench run can show, proved equal to the RTL as written, at 24 taps
# and on release 3.0's copy at 32 taps
ci-mutant-proofs: taps32-sources
	$(MAKE) --no-print-directory mutant-proofs
	$(MAKE) --no-print-directory taps32-mutant-proofs

# the scan-stitched netlists of release 2.0's floorplan at 24 taps and of the 32-tap derivative
# against their RTL
ci-equivalence: ci-flow
	$(MAKE) --no-print-directory compact-equivalence
	$(MAKE) --no-print-directory taps32-equivalence

ci-early: ci-flow
	$(MAKE) --no-print-directory compact-early
	$(MAKE) --no-print-directory fast-early
	$(MAKE) --no-print-directory taps32-early

# unit tests of the clock gates' windows
UNIT_TESTS = $(patsubst checks/unit/%.mk,unit-%,$(wildcard checks/unit/*.mk))

ci-units:
	@test -n "$(UNIT_TESTS)" || { echo "ci-units: no unit tests found"; exit 1; }
	@mkdir -p $(CI_OUT)
	@status=0; \
	for target in $(UNIT_TESTS); do \
		$(MAKE) --no-print-directory $$target > $(CI_OUT)/$$target.log 2>&1 \
			&& echo "$$target: passed" || { echo "$$target: FAILED, log in $(CI_OUT)/$$target.log"; status=1; }; \
	done; \
	exit $$status

# The changed units compared with those of release 1.1 take about 20 minutes, so they run with the
# release and not in CI.
UNIT_COMPARES = $(patsubst tools/compare/%.mk,compare-%,$(wildcard tools/compare/*.mk))

.PHONY: compares
compares:
	@test -n "$(UNIT_COMPARES)" || { echo "compares: no comparisons found"; exit 1; }
	@mkdir -p $(BUILD)/compare
	@status=0; \
	for target in $(UNIT_COMPARES); do \
		$(MAKE) --no-print-directory $$target > $(BUILD)/compare/$$target.log 2>&1 \
			&& echo "$$target: passed" || { echo "$$target: FAILED, log in $(BUILD)/compare/$$target.log"; status=1; }; \
	done; \
	exit $$status

# reference model and the generated test cases
cases:
	python3 model/test_model.py
	python3 tests/cases/gen_cases.py

# The committed cases must be what the generator writes from the committed model.
ci-cases: cases
	git diff --exit-code --stat -- tests/cases

# The 150 MHz grade's generator must write the released cases at 7.518 ns and the grade's at
# 6.65 ns, and must fail on a changed constant.
.PHONY: ci-grade-cases
ci-grade-cases:
	$(MAKE) --no-print-directory check-grade-cases
	$(MAKE) --no-print-directory check-grade-cases-fault

# The 32-tap derivative's generator must write the released cases at 24 taps and the derivative's
# at 32, and must fail on a changed constant.
.PHONY: ci-taps32-cases
ci-taps32-cases:
	$(MAKE) --no-print-directory check-taps32-cases
	$(MAKE) --no-print-directory check-taps32-cases-fault

# release 3.1's checks, each on small inputs made by its generator: the fill check, the density
# run's open items and the fill's timing loss, and the supply grid's current check
.PHONY: ci-fill-faults
ci-fill-faults:
	$(MAKE) --no-print-directory fill-check-faults
	$(MAKE) --no-print-directory fill-report-faults
	$(MAKE) --no-print-directory em-check-fault
