# electromigration of the supply grid from the static IR run, and a screen of the clock nets

EM_DB ?= $(BUILD)/taps32/final/$(DESIGN).odb
EM_IR_DIR ?= $(BUILD)/signoff/taps32/ir
EM_REPORT_DIR ?= $(BUILD)/checks/em
EM_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
EM_NETS = VDD VSS
EM_FAULT_DIR ?= $(BUILD)/checks/em_fault
EM_THREADS ?= 4
CLOCK_DEF ?= $(basename $(EM_DB)).def
CLOCK_SPEF_DIR ?= $(BUILD)/signoff/taps32/parasitics
CLOCK_VOLTS ?= 1.32

.PHONY: em-check em-check-fault clock-screen

em-check em-check-fault clock-screen: THREADS = $(EM_THREADS)

# The database and the current tables are read as they stand and never rebuilt here, so a missing
# one fails the check.
em-check:
	@mkdir -p $(EM_REPORT_DIR)
	@echo "em-check: $(EM_DB) with the currents in $(EM_IR_DIR), log in $(EM_REPORT_DIR)/supply_shapes.log"
	@start=$$(date +%s); \
	EM_DB=$(EM_DB) EM_SHAPES=$(EM_REPORT_DIR)/supply_shapes.txt $(PNR_CMD) checks/em/supply_shapes.tcl \
		> $(EM_REPORT_DIR)/supply_shapes.log 2>&1 \
		|| { tail -n 5 $(EM_REPORT_DIR)/supply_shapes.log; echo "EM FAIL: the grid's shapes were not written" | tee $(EM_REPORT_DIR)/em.rpt; exit 1; }; \
	dumped=$$(date +%s); \
	$(PYTHON_EXE) checks/em/em_check.py --lef $(EM_LEF) --shapes $(EM_REPORT_DIR)/supply_shapes.txt \
		$(foreach net,$(EM_NETS),$(EM_IR_DIR)/$(net).current.csv) > $(EM_REPORT_DIR)/em.rpt 2>&1; \
	status=$$?; \
	cat $(EM_REPORT_DIR)/em.rpt; \
	echo "shapes $$((dumped - start)) s, check $$(( $$(date +%s) - dumped )) s"; \
	grep -q '^EM PASS' $(EM_REPORT_DIR)/em.rpt || status=1; \
	echo "report in $(EM_REPORT_DIR)/em.rpt"; \
	exit $$status

# The good grid must pass, and the one with a stripe of half the width must fail on that stripe.
em-check-fault:
	@rm -rf $(EM_FAULT_DIR)
	@mkdir -p $(EM_FAULT_DIR)
	@$(PYTHON_EXE) checks/em/make_fault.py --lef $(EM_LEF) $(EM_FAULT_DIR) \
		|| { echo "EM FAULT FAIL: the inputs were not written"; exit 1; }
	@segment="$$(cat $(EM_FAULT_DIR)/halved/segment.txt)"; \
	for case in good halved; do \
		$(PYTHON_EXE) checks/em/em_check.py --lef $(EM_LEF) --shapes $(EM_FAULT_DIR)/$$case/shapes.txt \
			$(foreach net,$(EM_NETS),$(EM_FAULT_DIR)/$$case/$(net).current.csv) > $(EM_FAULT_DIR)/$$case.rpt 2>&1; \
		echo "$$?" > $(EM_FAULT_DIR)/$$case.exit; \
		echo "$$case: exit $$(cat $(EM_FAULT_DIR)/$$case.exit), $$(tail -n 1 $(EM_FAULT_DIR)/$$case.rpt)"; \
	done; \
	if [ "$$(cat $(EM_FAULT_DIR)/good.exit)" = 0 ] && grep -q '^EM PASS' $(EM_FAULT_DIR)/good.rpt \
		&& [ "$$(cat $(EM_FAULT_DIR)/halved.exit)" = 1 ] && grep -q "^EM FAIL: .* on $$segment at" $(EM_FAULT_DIR)/halved.rpt; then \
		echo "EM FAULT PASS: the good grid passed, and the halved one failed on $$segment"; \
	else \
		echo "EM FAULT FAIL: the good grid must pass, and the halved one fail on $$segment"; \
		exit 1; \
	fi

# An estimate beside the check: the clock nets' RMS current at the fast corner, from sign-off's
# extraction, held to the LEF's average limits.
clock-screen:
	@mkdir -p $(EM_REPORT_DIR)
	@echo "clock-screen: $(CLOCK_DEF) with the parasitics in $(CLOCK_SPEF_DIR), log in $(EM_REPORT_DIR)/clock_rms.log"
	@start=$$(date +%s); \
	CHECK_DEF=$(CLOCK_DEF) CHECK_CORNER=fast CHECK_REPORT=$(EM_REPORT_DIR)/clock_load.rpt CHECK_SPEF_DIRS="$(CLOCK_SPEF_DIR)" \
		CLOCK_NETS=$(EM_REPORT_DIR)/clock_nets.txt $(PNR_CMD) checks/em/clock_rms.tcl > $(EM_REPORT_DIR)/clock_rms.log 2>&1 \
		|| { grep -m 1 -E '^(Error|ERROR)' $(EM_REPORT_DIR)/clock_rms.log || tail -n 5 $(EM_REPORT_DIR)/clock_rms.log; \
			echo "CLOCK SCREEN FAIL: the clock nets were not written" | tee $(EM_REPORT_DIR)/clock_rms.rpt; exit 1; }; \
	$(PYTHON_EXE) checks/em/clock_rms.py --lef $(EM_LEF) --volts $(CLOCK_VOLTS) $(EM_REPORT_DIR)/clock_nets.txt \
		> $(EM_REPORT_DIR)/clock_rms.rpt 2>&1; \
	status=$$?; \
	cat $(EM_REPORT_DIR)/clock_rms.rpt; \
	echo "run time $$(( $$(date +%s) - start )) s"; \
	grep -q '^CLOCK SCREEN PASS' $(EM_REPORT_DIR)/clock_rms.rpt || status=1; \
	echo "report in $(EM_REPORT_DIR)/clock_rms.rpt"; \
	exit $$status
