# unit test of FLAGS bit 12 on the register core, log in $(BUILD)/unit/flags_overrun

UNIT_FLAGS_OVERRUN_DIR = $(BUILD)/unit/flags_overrun
UNIT_FLAGS_OVERRUN_RTL ?= rtl/reg_core.sv
UNIT_FLAGS_OVERRUN_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: unit-flags_overrun unit-flags_overrun-fault

# $(call flags_overrun_run,NAME,REG_CORE) simulates the test on one copy of the register core
define flags_overrun_run
	@mkdir -p $(UNIT_FLAGS_OVERRUN_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(UNIT_FLAGS_OVERRUN_CELLS)/sg13g2_udp.v $(UNIT_FLAGS_OVERRUN_CELLS)/sg13g2_stdcell.v \
		rtl/clock_gate.sv rtl/sync_bits.sv $(2) tb/unit/flags_overrun_tb.sv \
		> $(UNIT_FLAGS_OVERRUN_DIR)/$(1).f
	@echo "$(1): log in $(UNIT_FLAGS_OVERRUN_DIR)/$(1).log"
	@$(call SIM_RUN,flags_overrun_tb,$(UNIT_FLAGS_OVERRUN_DIR)/$(1).f) > $(UNIT_FLAGS_OVERRUN_DIR)/$(1).log 2>&1; \
		grep -E '^(pass|FAIL|FLAGS OVERRUN)' $(UNIT_FLAGS_OVERRUN_DIR)/$(1).log
endef

unit-flags_overrun:
	$(call flags_overrun_run,flags_overrun,$(UNIT_FLAGS_OVERRUN_RTL))
	@grep -q '^FLAGS OVERRUN PASS' $(UNIT_FLAGS_OVERRUN_DIR)/flags_overrun.log

# The test must fail on a register core whose clear wins over an event in the same cycle.
unit-flags_overrun-fault:
	@mkdir -p $(UNIT_FLAGS_OVERRUN_DIR)
	sed 's/flags_q <= (flags_q \& ~flags_clear) | \(.*\);/flags_q <= (flags_q | \1) \& ~flags_clear;/' \
		$(UNIT_FLAGS_OVERRUN_RTL) > $(UNIT_FLAGS_OVERRUN_DIR)/reg_core_clear_wins.sv
	@! cmp -s $(UNIT_FLAGS_OVERRUN_RTL) $(UNIT_FLAGS_OVERRUN_DIR)/reg_core_clear_wins.sv || { echo "the fault was not planted"; exit 1; }
	$(call flags_overrun_run,flags_overrun_clear_wins,$(UNIT_FLAGS_OVERRUN_DIR)/reg_core_clear_wins.sv)
	@grep -q '^FLAGS OVERRUN FAIL' $(UNIT_FLAGS_OVERRUN_DIR)/flags_overrun_clear_wins.log \
		&& echo "unit-flags_overrun-fault: the test failed on a clear that wins, as it must" \
		|| { echo "unit-flags_overrun-fault: the test did not fail on a clear that wins"; exit 1; }
