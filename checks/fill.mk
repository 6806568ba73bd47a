# fill of the 32-tap layout: the delivered GDS against the memories' abstracts, and its densities

FILL_GDS ?= $(BUILD)/taps32/fill/$(DESIGN).gds
FILL_STREAM ?= $(BUILD)/taps32/final/$(DESIGN).stream.txt
FILL_REPORT_DIR ?= $(BUILD)/taps32/checks
FILL_FAULT_DIR = $(BUILD)/fill_faults
FILL_FAULTS = topmetal2 memory-fill frame no-fill device-fill fill-present input
DENSITY_BEFORE ?= $(BUILD)/taps32/final/$(DESIGN).gds
DENSITY_AFTER ?= $(FILL_GDS)
DENSITY_REPORT ?= $(FILL_REPORT_DIR)/density.rpt
DENSITY_THREADS ?= 4

.PHONY: fill-check fill-check-faults fill-density

# The GDS files are read as they stand and never rebuilt here, so a missing one fails.
fill-check:
	@mkdir -p $(FILL_REPORT_DIR)
	@$(PYTHON_EXE) checks/fill/fill_check.py $(FILL_GDS) $(FILL_STREAM) > $(FILL_REPORT_DIR)/fill.rpt 2>&1; \
	status=$$?; \
	cat $(FILL_REPORT_DIR)/fill.rpt; \
	grep -q '^FILL CHECK PASS$$' $(FILL_REPORT_DIR)/fill.rpt || status=1; \
	echo "report in $(FILL_REPORT_DIR)/fill.rpt"; \
	exit $$status

# The good input must pass, and each faulty one must fail in the item of its name and in no other.
fill-check-faults:
	@rm -rf $(FILL_FAULT_DIR)
	@mkdir -p $(FILL_FAULT_DIR)
	@$(PYTHON_EXE) checks/fill/make_faults.py $(FILL_FAULT_DIR) > $(FILL_FAULT_DIR)/make_faults.log 2>&1 \
		|| { cat $(FILL_FAULT_DIR)/make_faults.log; echo "FILL CHECK FAULTS FAIL: the inputs were not written"; exit 1; }
	@summary=$(FILL_FAULT_DIR)/faults.rpt; \
	wrong=""; \
	: > $$summary; \
	for case in good $(FILL_FAULTS); do \
		report=$(FILL_FAULT_DIR)/$$case.rpt; \
		if [ ! -s $(FILL_FAULT_DIR)/$$case.gds ]; then \
			echo "$$case: no input written" | tee -a $$summary; \
			wrong="$$wrong $$case"; \
			continue; \
		fi; \
		$(PYTHON_EXE) checks/fill/fill_check.py $(FILL_FAULT_DIR)/$$case.gds $(FILL_FAULT_DIR)/stream.txt > $$report 2>&1; \
		checked=$$?; \
		failed=$$(sed -n 's/^FAIL \([a-z0-9-]*\): .*/\1/p' $$report | paste -sd ' '); \
		last=$$(tail -n 1 $$report); \
		if [ $$case = good ]; then \
			expected_exit=0; expected_failed=""; expected_last="FILL CHECK PASS"; \
		else \
			expected_exit=1; expected_failed=$$case; expected_last="FILL CHECK FAIL: $$case"; \
		fi; \
		if [ $$checked = $$expected_exit ] && [ "$$failed" = "$$expected_failed" ] && [ "$$last" = "$$expected_last" ]; then \
			echo "$$case: $$last, as it must" | tee -a $$summary; \
		else \
			echo "$$case: exit $$checked, failed in '$$failed', last line '$$last', not '$$expected_last'" | tee -a $$summary; \
			wrong="$$wrong $$case"; \
		fi; \
		grep '^FAIL ' $$report | sed 's/^/    /' | tee -a $$summary; \
	done; \
	if [ -z "$$wrong" ]; then echo "FILL CHECK FAULTS PASS" | tee -a $$summary; \
	else echo "FILL CHECK FAULTS FAIL:$$wrong" | tee -a $$summary; fi; \
	echo "report in $$summary"; \
	test -z "$$wrong"

# a report, not a check: it fails only on an input that cannot be read
fill-density:
	@mkdir -p $(dir $(DENSITY_REPORT))
	@$(PYTHON_EXE) flow/fill/density.py $(DENSITY_BEFORE) $(DENSITY_AFTER) --threads $(DENSITY_THREADS) \
		> $(DENSITY_REPORT) 2>&1; \
	status=$$?; \
	cat $(DENSITY_REPORT); \
	echo "report in $(DENSITY_REPORT)"; \
	exit $$status

# The density run's open items and the fill's timing loss, each on a good and on bad inputs: a
# second open item, a failed run, and a class that loses more than a fifth of its slack.
FILL_REPORT_FAULTS = $(BUILD)/fill_report_faults

.PHONY: fill-report-faults
fill-report-faults:
	@rm -rf $(FILL_REPORT_FAULTS)
	@python3 checks/fill/make_report_faults.py $(FILL_REPORT_FAULTS)
	@status=0; \
	python3 flow/fill/open_items.py $(FILL_REPORT_FAULTS)/open_good.json drc:rule/TM2.c > /dev/null || status=1; \
	for bad in open_second open_fail; do \
		python3 flow/fill/open_items.py $(FILL_REPORT_FAULTS)/$$bad.json drc:rule/TM2.c > $(FILL_REPORT_FAULTS)/$$bad.rpt && status=1; \
		grep -q '^OPEN ITEMS FAIL' $(FILL_REPORT_FAULTS)/$$bad.rpt || status=1; \
	done; \
	python3 flow/fill/fill_loss.py $(FILL_REPORT_FAULTS)/classes_bare.txt $(FILL_REPORT_FAULTS)/classes_good.txt > /dev/null || status=1; \
	python3 flow/fill/fill_loss.py $(FILL_REPORT_FAULTS)/classes_bare.txt $(FILL_REPORT_FAULTS)/classes_over.txt \
		> $(FILL_REPORT_FAULTS)/over.rpt && status=1; \
	grep -q '^FILL TIMING FAIL: 1 .*filter sum setup' $(FILL_REPORT_FAULTS)/over.rpt || status=1; \
	if [ $$status = 0 ]; then echo "FILL REPORT FAULTS PASS: the good inputs passed and each bad one failed"; \
	else echo "FILL REPORT FAULTS FAIL: see $(FILL_REPORT_FAULTS)"; exit 1; fi
