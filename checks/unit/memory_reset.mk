# top-level bench of the memory inputs across a core reset, log in $(BUILD)/unit/memory_reset

UNIT_MEMORY_RESET_DIR = $(BUILD)/unit/memory_reset
UNIT_MEMORY_RESET_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_MEMORY_RESET_MODELS = +define+FUNCTIONAL \
	$(UNIT_MEMORY_RESET_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(UNIT_MEMORY_RESET_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(UNIT_MEMORY_RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(UNIT_MEMORY_RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(UNIT_MEMORY_RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The files under test can be replaced by changed copies, to see the bench fail on them.
UNIT_MEMORY_RESET_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: unit-memory_reset

unit-memory_reset:
	$(if $(value SIM_RUN),,$(error SIM_RUN, the simulator's command line, is not set))
	@rm -rf $(UNIT_MEMORY_RESET_DIR) && mkdir -p $(UNIT_MEMORY_RESET_DIR)
	@test -n "$(UNIT_MEMORY_RESET_RTL)" || { echo "unit-memory_reset: no RTL files" >&2; exit 1; }
	@printf '%s\n' $(UNIT_MEMORY_RESET_MODELS) $(UNIT_MEMORY_RESET_RTL) tb/unit/memory_reset_tb.sv \
		> $(UNIT_MEMORY_RESET_DIR)/memory_reset_tb.f
	@status=0; \
	$(call SIM_RUN,memory_reset_tb,$(UNIT_MEMORY_RESET_DIR)/memory_reset_tb.f) > $(UNIT_MEMORY_RESET_DIR)/memory_reset_tb.log 2>&1 || status=1; \
	grep -qE '^[0-9]+ passed, 0 failed$$' $(UNIT_MEMORY_RESET_DIR)/memory_reset_tb.log || status=1; \
	grep -E '^(without reset|core_rst_n fell)' $(UNIT_MEMORY_RESET_DIR)/memory_reset_tb.log; \
	echo "memory_reset_tb: $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(UNIT_MEMORY_RESET_DIR)/memory_reset_tb.log || echo 'no result'), log in $(UNIT_MEMORY_RESET_DIR)/memory_reset_tb.log"; \
	exit $$status
