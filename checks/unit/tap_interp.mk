# unit testbenches of the interpolator and its tap memories, logs in $(BUILD)/unit/tap_interp

UNIT_TAP_INTERP_DIR = $(BUILD)/unit/tap_interp
UNIT_TAP_INTERP_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_TAP_INTERP_MODELS = +define+FUNCTIONAL \
	$(UNIT_TAP_INTERP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(UNIT_TAP_INTERP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(UNIT_TAP_INTERP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(UNIT_TAP_INTERP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The files under test can be replaced by changed copies, to see a testbench fail on them.
UNIT_TAP_INTERP_RTL ?= $(addprefix rtl/,clock_gate.sv tap_mem.sv tap_interp.sv)
UNIT_TAP_INTERP_BENCHES = tap_interp_tb tap_gates_tb
UNIT_TAP_INTERP_EXTRA_tap_interp_tb = $(addprefix rtl/,fir_group.sv fir_sum.sv)

.PHONY: unit-tap_interp

# Every testbench runs, and the target fails if one fails or prints no result line.
unit-tap_interp:
	$(require_simulator)
	@rm -rf $(UNIT_TAP_INTERP_DIR) && mkdir -p $(UNIT_TAP_INTERP_DIR)
	@status=0; \
	for bench in $(UNIT_TAP_INTERP_BENCHES); do \
		case $$bench in \
			tap_interp_tb) extra="$(UNIT_TAP_INTERP_EXTRA_tap_interp_tb)" ;; \
			*) extra="" ;; \
		esac; \
		printf '%s\n' $(UNIT_TAP_INTERP_MODELS) $(UNIT_TAP_INTERP_RTL) $$extra tb/unit/$$bench.sv \
			> $(UNIT_TAP_INTERP_DIR)/$$bench.f; \
		$(call SIM_RUN,$$bench,$(UNIT_TAP_INTERP_DIR)/$$bench.f --threads 2) > $(UNIT_TAP_INTERP_DIR)/$$bench.log 2>&1 \
			|| status=1; \
		result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(UNIT_TAP_INTERP_DIR)/$$bench.log | tail -n 1); \
		if [ -z "$$result" ]; then result="no result"; status=1; fi; \
		echo "$$bench: $$result, log in $(UNIT_TAP_INTERP_DIR)/$$bench.log"; \
	done; \
	if [ $$status = 0 ]; then echo "UNIT TAP_INTERP PASS"; else echo "UNIT TAP_INTERP FAIL"; fi; \
	exit $$status
