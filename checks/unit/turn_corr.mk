# unit benches of the correction unit and its clock gates, logs in $(BUILD)/unit/turn_corr

TURN_CORR_UNIT_DIR = $(BUILD)/unit/turn_corr
TURN_CORR_UNIT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TURN_CORR_UNIT_BENCHES = turn_corr_tb turn_corr_reset_tb turn_gates_tb
TURN_CORR_UNIT_RTL ?= $(addprefix rtl/,clock_gate.sv turn_mem.sv turn_corr.sv)
TURN_CORR_UNIT_FILES = +define+FUNCTIONAL \
	$(TURN_CORR_UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(TURN_CORR_UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(TURN_CORR_UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(TURN_CORR_UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(TURN_CORR_UNIT_RTL)

# SIM_RUN pins four threads, and the file list brings that down to two.
.PHONY: unit-turn_corr
unit-turn_corr:
	$(if $(value SIM_RUN),,$(error SIM_RUN, the simulator's command line, is not set))
	rm -rf $(TURN_CORR_UNIT_DIR)
	mkdir -p $(TURN_CORR_UNIT_DIR)
	@status=0; \
	for bench in $(TURN_CORR_UNIT_BENCHES); do \
		printf '%s\n' --threads 2 $(TURN_CORR_UNIT_FILES) tb/unit/$$bench.sv > $(TURN_CORR_UNIT_DIR)/$$bench.f; \
		$(call SIM_RUN,$$bench,$(TURN_CORR_UNIT_DIR)/$$bench.f) > $(TURN_CORR_UNIT_DIR)/$$bench.log 2>&1 || status=1; \
		grep -qE '^[0-9]+ passed, 0 failed$$' $(TURN_CORR_UNIT_DIR)/$$bench.log || status=1; \
		echo "$$bench: $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TURN_CORR_UNIT_DIR)/$$bench.log || echo 'no result'), log in $(TURN_CORR_UNIT_DIR)/$$bench.log"; \
	done; \
	exit $$status
