# mask layers of release 1.4 against release 1.3, by a layer-by-layer XOR of the GDS

MASK_BASE_GDS ?= $(BUILD)/final/$(DESIGN).gds
MASK_NEW_GDS ?= $(BUILD)/eco/final/$(DESIGN).gds
MASK_DIR = $(BUILD)/checks
MASK_FAULT_DIR = $(MASK_DIR)/masks_fault
MASK_THREADS ?= 4
MASK_FLAGS ?=

.PHONY: check-masks check-masks-fault

# The GDS files are read as they stand and never rebuilt here, so a missing one fails the check.
check-masks:
	@mkdir -p $(MASK_DIR)
	@echo "check-masks: $(MASK_BASE_GDS) against $(MASK_NEW_GDS), log in $(MASK_DIR)/masks.log"
	@$(PYTHON_EXE) checks/mask_layers.py $(MASK_BASE_GDS) $(MASK_NEW_GDS) --top $(DESIGN) \
		--report $(MASK_DIR)/masks.rpt --markers $(MASK_DIR)/masks_xor.gds --threads $(MASK_THREADS) $(MASK_FLAGS) \
		> $(MASK_DIR)/masks.log 2>&1; \
	status=$$?; \
	grep -E '^(metal/via|base|unclassed) layers differing|^run time|^error|^MASK LAYERS' $(MASK_DIR)/masks.log \
		|| tail -n 5 $(MASK_DIR)/masks.log; \
	grep -q '^MASK LAYERS PASS$$' $(MASK_DIR)/masks.rpt 2>/dev/null || status=1; \
	echo "report in $(MASK_DIR)/masks.rpt"; \
	exit $$status

# one standard cell of release 1.3 moved on a copy, which the check must fail
check-masks-fault:
	@mkdir -p $(MASK_FAULT_DIR)
	@echo "check-masks-fault: log in $(MASK_FAULT_DIR)/fault.log"
	@$(PYTHON_EXE) checks/mask_layers_fault.py $(MASK_BASE_GDS) $(MASK_FAULT_DIR) --top $(DESIGN) \
		--threads $(MASK_THREADS) > $(MASK_FAULT_DIR)/fault.log 2>&1; \
	status=$$?; \
	cat $(MASK_FAULT_DIR)/fault.log; \
	echo "report in $(MASK_FAULT_DIR)/masks.rpt"; \
	exit $$status
