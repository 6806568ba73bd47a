# unit test of the filter sum's clock gate windows, log in $(BUILD)/unit/fir_sum

UNIT_FIR_SUM_DIR = $(BUILD)/unit/fir_sum
UNIT_FIR_SUM_RTL ?= rtl/fir_sum.sv
UNIT_FIR_SUM_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: unit-fir_sum

unit-fir_sum:
	@mkdir -p $(UNIT_FIR_SUM_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(UNIT_FIR_SUM_CELLS)/sg13g2_udp.v $(UNIT_FIR_SUM_CELLS)/sg13g2_stdcell.v \
		rtl/clock_gate.sv $(UNIT_FIR_SUM_RTL) tb/unit/fir_sum_gates_tb.sv \
		> $(UNIT_FIR_SUM_DIR)/fir_sum_gates_tb.f
	@echo "unit-fir_sum: log in $(UNIT_FIR_SUM_DIR)/fir_sum_gates_tb.log"
	@$(call SIM_RUN,fir_sum_gates_tb,$(UNIT_FIR_SUM_DIR)/fir_sum_gates_tb.f) > $(UNIT_FIR_SUM_DIR)/fir_sum_gates_tb.log 2>&1; \
		status=$$?; \
		grep -E '^(gate [0-9]|[0-9]+ slices|[0-9]+ passed|FAIL|FIR SUM GATES)' $(UNIT_FIR_SUM_DIR)/fir_sum_gates_tb.log; \
		grep -q '^FIR SUM GATES PASS' $(UNIT_FIR_SUM_DIR)/fir_sum_gates_tb.log || status=1; \
		exit $$status
