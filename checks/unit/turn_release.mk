# whole-block bench of the turn boundary after RELEASE writes, at 24 and 32 taps, logs in $(BUILD)/unit/turn_release

UNIT_TURN_RELEASE_DIR = $(BUILD)/unit/turn_release
UNIT_TURN_RELEASE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_TURN_RELEASE_MODELS = +define+FUNCTIONAL \
	$(UNIT_TURN_RELEASE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(UNIT_TURN_RELEASE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(UNIT_TURN_RELEASE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(UNIT_TURN_RELEASE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(UNIT_TURN_RELEASE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The block's files can be replaced by another copy, to see the bench fail on it.
UNIT_TURN_RELEASE_RTL ?= $(sort $(wildcard rtl/*.sv))
UNIT_TURN_RELEASE_TAPS = 24 32

.PHONY: unit-turn_release

# Each tap count runs, and the target fails if one fails or prints no result line.
unit-turn_release:
	$(require_simulator)
	@rm -rf $(UNIT_TURN_RELEASE_DIR) && mkdir -p $(UNIT_TURN_RELEASE_DIR)
	@status=0; \
	for taps in $(UNIT_TURN_RELEASE_TAPS); do \
		name=turn_release_tb_$$taps; \
		printf '%s\n' --threads 2 $(UNIT_TURN_RELEASE_MODELS) +define+BENCH_TAPS=$$taps $(UNIT_TURN_RELEASE_RTL) \
			tb/unit/turn_release_tb.sv > $(UNIT_TURN_RELEASE_DIR)/$$name.f; \
		$(call SIM_RUN,turn_release_tb,$(UNIT_TURN_RELEASE_DIR)/$$name.f) > $(UNIT_TURN_RELEASE_DIR)/$$name.log 2>&1 \
			|| status=1; \
		result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(UNIT_TURN_RELEASE_DIR)/$$name.log | tail -n 1); \
		case "$$result" in \
			*" 0 failed") ;; \
			"") result="no result"; status=1 ;; \
			*) status=1 ;; \
		esac; \
		echo "$$name: $$result, log in $(UNIT_TURN_RELEASE_DIR)/$$name.log"; \
	done; \
	if [ $$status = 0 ]; then echo "UNIT TURN_RELEASE PASS"; else echo "UNIT TURN_RELEASE FAIL"; fi; \
	exit $$status
