# The turn length bench must fail on sign-off's surviving control mutant of release 3.3, the
# read pass's length kept at the turn start of a pass already begun (pass_open_q inverted).
TURN_LENGTH_MUTANT_DIR = $(BUILD)/unit/turn_length_mutant

.PHONY: unit-turn_length_mutant
unit-turn_length_mutant:
	@rm -rf $(TURN_LENGTH_MUTANT_DIR) && mkdir -p $(TURN_LENGTH_MUTANT_DIR)
	@cp rtl/*.sv $(TURN_LENGTH_MUTANT_DIR)/
	@sed -i 's/if (turn_start && pass_open_q) begin/if (turn_start \&\& !pass_open_q) begin/' $(TURN_LENGTH_MUTANT_DIR)/turn_corr.sv
	@if cmp -s rtl/turn_corr.sv $(TURN_LENGTH_MUTANT_DIR)/turn_corr.sv; then \
		echo "UNIT TURN_LENGTH MUTANT FAIL: the mutant's line is not in rtl/turn_corr.sv"; exit 1; fi
	@if $(MAKE) --no-print-directory unit-turn_length \
		UNIT_TURN_LENGTH_RTL="$(addprefix $(TURN_LENGTH_MUTANT_DIR)/,$(notdir $(sort $(wildcard rtl/*.sv))))" \
		UNIT_TURN_LENGTH_DIR=$(TURN_LENGTH_MUTANT_DIR)/run > $(TURN_LENGTH_MUTANT_DIR)/run.log 2>&1; then \
		echo "UNIT TURN_LENGTH MUTANT FAIL: the bench passed the mutant"; exit 1; \
	elif grep -qE '^turn_length_tb_(24|32): [0-9]+ passed, [1-9][0-9]* failed' $(TURN_LENGTH_MUTANT_DIR)/run.log; then \
		grep -E '^turn_length_tb_' $(TURN_LENGTH_MUTANT_DIR)/run.log; \
		echo "UNIT TURN_LENGTH MUTANT PASS: the bench failed on the mutant"; \
	else echo "UNIT TURN_LENGTH MUTANT FAIL: the bench did not run, log in $(TURN_LENGTH_MUTANT_DIR)/run.log"; exit 1; fi
