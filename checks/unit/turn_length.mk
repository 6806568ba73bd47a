# whole-block bench of turn lengths and read passes across RELEASE writes, at 24 and 32 taps, logs in $(BUILD)/unit/turn_length

UNIT_TURN_LENGTH_DIR = $(BUILD)/unit/turn_length
UNIT_TURN_LENGTH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_TURN_LENGTH_MODELS = +define+FUNCTIONAL \
	$(UNIT_TURN_LENGTH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(UNIT_TURN_LENGTH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(UNIT_TURN_LENGTH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(UNIT_TURN_LENGTH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(UNIT_TURN_LENGTH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The block's files can be replaced by another copy, to see the bench fail on it.
UNIT_TURN_LENGTH_RTL ?= $(sort $(wildcard rtl/*.sv))
UNIT_TURN_LENGTH_TAPS = 24 32

.PHONY: unit-turn_length

# Each tap count runs, and the target fails if one fails or prints no result line.
unit-turn_length:
	$(require_simulator)
	@rm -rf $(UNIT_TURN_LENGTH_DIR) && mkdir -p $(UNIT_TURN_LENGTH_DIR)
	@status=0; \
	for taps in $(UNIT_TURN_LENGTH_TAPS); do \
		name=turn_length_tb_$$taps; \
		printf '%s\n' --threads 2 $(UNIT_TURN_LENGTH_MODELS) +define+BENCH_TAPS=$$taps $(UNIT_TURN_LENGTH_RTL) \
			tb/unit/turn_length_tb.sv > $(UNIT_TURN_LENGTH_DIR)/$$name.f; \
		$(call SIM_RUN,turn_length_tb,$(UNIT_TURN_LENGTH_DIR)/$$name.f) > $(UNIT_TURN_LENGTH_DIR)/$$name.log 2>&1 \
			|| status=1; \
		result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(UNIT_TURN_LENGTH_DIR)/$$name.log | tail -n 1); \
		case "$$result" in \
			*" 0 failed") ;; \
			"") result="no result"; status=1 ;; \
			*) status=1 ;; \
		esac; \
		echo "$$name: $$result, log in $(UNIT_TURN_LENGTH_DIR)/$$name.log"; \
	done; \
	if [ $$status = 0 ]; then echo "UNIT TURN_LENGTH PASS"; else echo "UNIT TURN_LENGTH FAIL"; fi; \
	exit $$status
