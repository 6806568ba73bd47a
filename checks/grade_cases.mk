# the case set of the 150 MHz grade against its generator

GRADE_CASES_DIR = $(BUILD)/checks/grade_cases
GRADE_FAULT_DIR = $(BUILD)/checks/grade_cases_fault

.PHONY: check-grade-cases check-grade-cases-fault

# The grade's generator must write tests/cases at 7.518 ns and tests/cases_fast at 6.65 ns.
check-grade-cases:
	@checks/grade_cases.sh . $(GRADE_CASES_DIR)

# Two faulty copies of the generators, each in a copy of tests/ and model/, must fail the
# comparison: the locked generator with an access deadline of 65 cycles, which the released cases
# must show, and the grade's generator rounding down, which the grade's cases must show.
check-grade-cases-fault:
	@rm -rf $(GRADE_FAULT_DIR) && mkdir -p $(GRADE_FAULT_DIR)
	@status=0; \
	for fault in deadline rounding; do \
		copy=$(GRADE_FAULT_DIR)/$$fault; \
		mkdir -p $$copy && cp -r tests model $$copy/ && find $$copy -name __pycache__ -prune -exec rm -rf {} +; \
		case $$fault in \
		deadline) sed -i 's/^DONE = 64$$/DONE = 65/' $$copy/tests/cases/gen_cases.py; \
			changed=$$(grep -c '^DONE = 65$$' $$copy/tests/cases/gen_cases.py); expect=released;; \
		rounding) sed -i 's|return -(-time_ps // period_ps)|return time_ps // period_ps|' $$copy/tests/grade_cases.py; \
			changed=$$(grep -c 'return time_ps // period_ps' $$copy/tests/grade_cases.py); expect=fast;; \
		esac; \
		if [ "$$changed" != 1 ]; then echo "$$fault: the fault could not be made"; status=1; continue; fi; \
		checks/grade_cases.sh $$copy $$copy/out > $$copy/check.log 2>&1; checked=$$?; \
		if [ $$checked -ne 0 ] && grep -q "^$$expect: .* differ from" $$copy/check.log && grep -q '^GRADE CASES FAIL' $$copy/check.log; then \
			echo "$$fault: the comparison failed on the $$expect cases, as it must"; \
		else \
			echo "$$fault: the comparison gave exit $$checked and did not fail on the $$expect cases, log in $$copy/check.log"; status=1; \
		fi; \
	done; \
	if [ $$status = 0 ]; then echo "GRADE CASES FAULT PASS"; else echo "GRADE CASES FAULT FAIL"; fi; \
	exit $$status
