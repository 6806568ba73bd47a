# the case set of the 32-tap derivative against its generator

TAPS32_CASES_DIR = $(BUILD)/checks/taps32_cases
TAPS32_FAULT_DIR = $(BUILD)/checks/taps32_cases_fault

.PHONY: check-taps32-cases check-taps32-cases-fault

# The derivative's generator must write tests/cases at 24 taps and tests/cases_taps32 at 32 taps.
check-taps32-cases:
	@checks/taps32_cases.sh . $(TAPS32_CASES_DIR)

# Two faulty copies, each in a copy of tests/ and model/, must fail the comparison: the locked
# generator with an access deadline of 65 cycles, which the released cases must show, and the
# derivative's generator with the probe of taps 24 and 31 left at its released value, which the
# 32-tap cases must show.
check-taps32-cases-fault:
	@rm -rf $(TAPS32_FAULT_DIR) && mkdir -p $(TAPS32_FAULT_DIR)
	@status=0; \
	for fault in deadline probe; do \
		copy=$(TAPS32_FAULT_DIR)/$$fault; \
		mkdir -p $$copy && cp -r tests model $$copy/ && find $$copy -name __pycache__ -prune -exec rm -rf {} +; \
		case $$fault in \
		deadline) sed -i 's/^DONE = 64$$/DONE = 65/' $$copy/tests/cases/gen_cases.py; \
			changed=$$(grep -c '^DONE = 65$$' $$copy/tests/cases/gen_cases.py); expect=released;; \
		probe) sed -i "s/^        return int(match.group('written'), 0)$$/        return 0/" $$copy/tests/taps32_cases.py; \
			changed=$$(grep -c '^        return 0$$' $$copy/tests/taps32_cases.py); expect=taps32;; \
		esac; \
		if [ "$$changed" != 1 ]; then echo "$$fault: the fault could not be made"; status=1; continue; fi; \
		checks/taps32_cases.sh $$copy $$copy/out > $$copy/check.log 2>&1; checked=$$?; \
		if [ $$checked -ne 0 ] && grep -q "^$$expect: .* differ from" $$copy/check.log && grep -q '^TAPS32 CASES FAIL' $$copy/check.log; then \
			echo "$$fault: the comparison failed on the $$expect cases, as it must"; \
		else \
			echo "$$fault: the comparison gave exit $$checked and did not fail on the $$expect cases, log in $$copy/check.log"; status=1; \
		fi; \
	done; \
	if [ $$status = 0 ]; then echo "TAPS32 CASES FAULT PASS"; else echo "TAPS32 CASES FAULT FAIL"; fi; \
	exit $$status
