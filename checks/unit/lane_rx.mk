# unit benches of the lane receiver and its clock gates, logs in $(BUILD)/unit/lane_rx

LANE_RX_UNIT_DIR = $(BUILD)/unit/lane_rx
LANE_RX_UNIT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LANE_RX_UNIT_BENCHES = lane_rx_gates_tb lane_deskew_tb lane_first_frame_tb lane_crossing_tb
LANE_RX_UNIT_RTL ?= $(addprefix rtl/,clock_gate.sv sync_bits.sv reset_sync.sv lane_rx.sv lane_deskew.sv slice_sum.sv)
LANE_RX_UNIT_FILES = +define+FUNCTIONAL \
	$(LANE_RX_UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(LANE_RX_UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(LANE_RX_UNIT_RTL)

# SIM_RUN pins four threads, and the file list brings that down to two.
.PHONY: unit-lane_rx
unit-lane_rx:
	$(if $(value SIM_RUN),,$(error SIM_RUN, the simulator's command line, is not set))
	rm -rf $(LANE_RX_UNIT_DIR)
	mkdir -p $(LANE_RX_UNIT_DIR)
	@status=0; \
	for bench in $(LANE_RX_UNIT_BENCHES); do \
		printf '%s\n' --threads 2 $(LANE_RX_UNIT_FILES) tb/unit/$$bench.sv > $(LANE_RX_UNIT_DIR)/$$bench.f; \
		$(call SIM_RUN,$$bench,$(LANE_RX_UNIT_DIR)/$$bench.f) > $(LANE_RX_UNIT_DIR)/$$bench.log 2>&1 || status=1; \
		grep -qE '^[0-9]+ passed, 0 failed$$' $(LANE_RX_UNIT_DIR)/$$bench.log || status=1; \
		echo "$$bench: $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(LANE_RX_UNIT_DIR)/$$bench.log || echo 'no result'), log in $(LANE_RX_UNIT_DIR)/$$bench.log"; \
	done; \
	exit $$status
