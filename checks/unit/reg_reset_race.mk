# top-level bench of the port's copy of the core's read data across a core reset, log in $(BUILD)/unit/reg_reset_race

UNIT_REG_RESET_RACE_DIR = $(BUILD)/unit/reg_reset_race
UNIT_REG_RESET_RACE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_REG_RESET_RACE_MODELS = +define+FUNCTIONAL \
	$(UNIT_REG_RESET_RACE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(UNIT_REG_RESET_RACE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(UNIT_REG_RESET_RACE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(UNIT_REG_RESET_RACE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(UNIT_REG_RESET_RACE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The files under test can be replaced by changed copies, to see the bench fail on them.
UNIT_REG_RESET_RACE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: unit-reg_reset_race

unit-reg_reset_race:
	$(if $(value SIM_RUN),,$(error SIM_RUN, the simulator's command line, is not set))
	@rm -rf $(UNIT_REG_RESET_RACE_DIR) && mkdir -p $(UNIT_REG_RESET_RACE_DIR)
	@test -n "$(UNIT_REG_RESET_RACE_RTL)" || { echo "unit-reg_reset_race: no RTL files" >&2; exit 1; }
	@printf '%s\n' $(UNIT_REG_RESET_RACE_MODELS) $(UNIT_REG_RESET_RACE_RTL) tb/unit/reg_reset_race_tb.sv \
		> $(UNIT_REG_RESET_RACE_DIR)/reg_reset_race_tb.f
	@status=0; \
	$(call SIM_RUN,reg_reset_race_tb,$(UNIT_REG_RESET_RACE_DIR)/reg_reset_race_tb.f) > $(UNIT_REG_RESET_RACE_DIR)/reg_reset_race_tb.log 2>&1 || status=1; \
	grep -qE '^[0-9]+ passed, 0 failed$$' $(UNIT_REG_RESET_RACE_DIR)/reg_reset_race_tb.log || status=1; \
	grep -E '^(without reset|core_rst_n fell|copies |reads after)' $(UNIT_REG_RESET_RACE_DIR)/reg_reset_race_tb.log; \
	echo "reg_reset_race_tb: $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(UNIT_REG_RESET_RACE_DIR)/reg_reset_race_tb.log || echo 'no result'), log in $(UNIT_REG_RESET_RACE_DIR)/reg_reset_race_tb.log"; \
	exit $$status
