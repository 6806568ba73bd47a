# lane receiver against release 1.1, from reset, in $(BUILD)/compare/lane_rx

LANE_RX_COMPARE_DIR = $(BUILD)/compare/lane_rx
LANE_RX_COMPARE_SOURCE = tools/compare/lane_rx
LANE_RX_COMPARE_RELEASE = 21a0b6c
LANE_RX_COMPARE_GIT ?= git
LANE_RX_COMPARE_RTL ?= $(addprefix $(RELEASE_1_3_SOURCES)/rtl/,clock_gate.sv sync_bits.sv lane_rx.sv)
LANE_RX_COMPARE_WALL_S ?= 900
LANE_RX_COMPARE_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LANE_RX_COMPARE_TOP = $(LANE_RX_COMPARE_SOURCE)/compare.sv

LANE_RX_COMPARE_REF = gatesyn ref --top lane_rx_compare --lib $(LANE_RX_COMPARE_LIB)
LANE_RX_COMPARE_SYNTH = gatesyn --top lane_rx_compare --lib $(LANE_RX_COMPARE_LIB) \
	--threads 2 --period 15036 --registers keep --same-polarity --no-loops

# $(call lane_rx_compare_job,NAME,GOLDEN,CANDIDATE,KEYS) writes the job NAME.yaml
define lane_rx_compare_job
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/$(2)']" \
		"  - ['in/$(3)']" \
		"verilog_design1_top: 'lane_rx_compare'" \
		"verilog_design2_top: 'lane_rx_compare'" \
		"liberty_files: ['$(LANE_RX_COMPARE_LIB)']" \
		"mode: reset" \
		"golden_x: free" \
		"clock: [clk]" \
		"reset: {rst_n: 0}" \
		"reset_cycles: 2" \
		"constants: {scan_en: 0}" \
		$(4) \
		"threads: 2" \
		"budget_wall_s: $(LANE_RX_COMPARE_WALL_S)" \
		"report_json: $(1)/report.json" \
		"log_file: $(1)/eqcheck.log" > $(LANE_RX_COMPARE_DIR)/$(1).yaml
	mkdir -p $(LANE_RX_COMPARE_DIR)/$(1)
endef

# eqcheck reads word-level cells in the golden only, so each release is synthesized and proved
# equal to its own RTL, and the two netlists are then compared. The gates open while the reset is
# asserted, which the check follows only with the clears taken at the clock's edge. The buffer
# entries have no reset: each release is proved against its netlist from alike power-ups, and the
# releases against each other from any two.
.PHONY: compare-lane_rx
compare-lane_rx: $(RELEASE_1_3_SOURCES)/sources.sha256
	rm -rf $(LANE_RX_COMPARE_DIR)
	mkdir -p $(LANE_RX_COMPARE_DIR)/in/release11_rtl
	$(LANE_RX_COMPARE_GIT) show $(LANE_RX_COMPARE_RELEASE):rtl/lane_rx.sv > $(LANE_RX_COMPARE_DIR)/in/release11_rtl/lane_rx.sv
	$(LANE_RX_COMPARE_GIT) show $(LANE_RX_COMPARE_RELEASE):rtl/sync_bits.sv > $(LANE_RX_COMPARE_DIR)/in/release11_rtl/sync_bits.sv
	$(LANE_RX_COMPARE_REF) -o $(LANE_RX_COMPARE_DIR)/in/release11.v $(LANE_RX_COMPARE_DIR)/in/release11_rtl/sync_bits.sv \
		$(LANE_RX_COMPARE_DIR)/in/release11_rtl/lane_rx.sv $(LANE_RX_COMPARE_TOP) > $(LANE_RX_COMPARE_DIR)/release11_ref.log 2>&1
	$(LANE_RX_COMPARE_REF) -o $(LANE_RX_COMPARE_DIR)/in/release12.v $(LANE_RX_COMPARE_RTL) $(LANE_RX_COMPARE_TOP) \
		> $(LANE_RX_COMPARE_DIR)/release12_ref.log 2>&1
	$(LANE_RX_COMPARE_SYNTH) --stages $(LANE_RX_COMPARE_DIR)/in/release11_stages -o $(LANE_RX_COMPARE_DIR)/in/release11_net.v \
		$(LANE_RX_COMPARE_DIR)/in/release11_rtl/sync_bits.sv $(LANE_RX_COMPARE_DIR)/in/release11_rtl/lane_rx.sv \
		$(LANE_RX_COMPARE_TOP) > $(LANE_RX_COMPARE_DIR)/release11_synth.log 2>&1
	$(LANE_RX_COMPARE_SYNTH) --stages $(LANE_RX_COMPARE_DIR)/in/release12_stages -o $(LANE_RX_COMPARE_DIR)/in/release12_net.v \
		$(LANE_RX_COMPARE_RTL) $(LANE_RX_COMPARE_TOP) > $(LANE_RX_COMPARE_DIR)/release12_synth.log 2>&1
	$(call lane_rx_compare_job,release11,release11.v,release11_net.v,"unset_registers: coupled" "coarse_cells: true" "hints: ['in/release11_stages']")
	$(call lane_rx_compare_job,release12,release12.v,release12_net.v,"unset_registers: coupled" "coarse_cells: true" "hints: ['in/release12_stages']")
	$(call lane_rx_compare_job,releases,release11_net.v,release12_net.v,"unset_registers: unseen" "clears: at_edge" "control_rule: off")
	cd $$(realpath $(LANE_RX_COMPARE_DIR)) && for job in release11 release12 releases; do \
		eqcheck --config $$job.yaml > $$job.out 2>&1; status=$$?; \
		echo "$$job: exit $$status, $$(grep -o 'Verdict: [A-Z-]*' $$job/eqcheck.log | tail -n 1)" | tee -a report.txt; \
		[ $$status -eq 0 ] || exit 1; \
	done
