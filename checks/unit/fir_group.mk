# unit test of the filter groups' clock gate windows, log in $(BUILD)/unit/fir_group

UNIT_FIR_GROUP_DIR = $(BUILD)/unit/fir_group
UNIT_FIR_GROUP_RTL ?= rtl/fir_group.sv
UNIT_FIR_GROUP_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: unit-fir_group

unit-fir_group:
	@mkdir -p $(UNIT_FIR_GROUP_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(UNIT_FIR_GROUP_CELLS)/sg13g2_udp.v $(UNIT_FIR_GROUP_CELLS)/sg13g2_stdcell.v \
		rtl/clock_gate.sv $(UNIT_FIR_GROUP_RTL) tb/unit/fir_group_gates_tb.sv \
		> $(UNIT_FIR_GROUP_DIR)/fir_group_gates_tb.f
	@echo "unit-fir_group: log in $(UNIT_FIR_GROUP_DIR)/fir_group_gates_tb.log"
	@$(call SIM_RUN,fir_group_gates_tb,$(UNIT_FIR_GROUP_DIR)/fir_group_gates_tb.f) > $(UNIT_FIR_GROUP_DIR)/fir_group_gates_tb.log 2>&1; \
		status=$$?; \
		grep -E '^(gate [0-9]|[0-9]+ passed|FAIL|FIR GROUP GATES)' $(UNIT_FIR_GROUP_DIR)/fir_group_gates_tb.log; \
		grep -q '^FIR GROUP GATES PASS' $(UNIT_FIR_GROUP_DIR)/fir_group_gates_tb.log || status=1; \
		exit $$status
