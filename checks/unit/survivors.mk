# unit benches for mutants that the top-level testbench cannot see, logs in $(BUILD)/unit/survivors

SURVIVORS_UNIT_DIR = $(BUILD)/unit/survivors
SURVIVORS_UNIT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SURVIVORS_UNIT_BENCHES = fir_group_reset_tb
SURVIVORS_UNIT_RTL ?= $(addprefix rtl/,clock_gate.sv fir_group.sv)
SURVIVORS_UNIT_FILES = +define+FUNCTIONAL \
	$(SURVIVORS_UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SURVIVORS_UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SURVIVORS_UNIT_RTL)

# SIM_RUN pins four threads, and the file list brings that down to two.
.PHONY: unit-survivors
unit-survivors:
	$(if $(value SIM_RUN),,$(error SIM_RUN, the simulator's command line, is not set))
	rm -rf $(SURVIVORS_UNIT_DIR)
	mkdir -p $(SURVIVORS_UNIT_DIR)
	@status=0; \
	for bench in $(SURVIVORS_UNIT_BENCHES); do \
		printf '%s\n' --threads 2 $(SURVIVORS_UNIT_FILES) tb/unit/$$bench.sv > $(SURVIVORS_UNIT_DIR)/$$bench.f; \
		$(call SIM_RUN,$$bench,$(SURVIVORS_UNIT_DIR)/$$bench.f) > $(SURVIVORS_UNIT_DIR)/$$bench.log 2>&1 || status=1; \
		grep -qE '^[0-9]+ passed, 0 failed$$' $(SURVIVORS_UNIT_DIR)/$$bench.log || status=1; \
		echo "$$bench: $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(SURVIVORS_UNIT_DIR)/$$bench.log || echo 'no result'), log in $(SURVIVORS_UNIT_DIR)/$$bench.log"; \
	done; \
	exit $$status
