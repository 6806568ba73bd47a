# correction unit and delay memory against release 1.1, from reset, in $(BUILD)/compare/turn_corr

TURN_CORR_COMPARE_DIR = $(BUILD)/compare/turn_corr
TURN_CORR_COMPARE_SOURCE = tools/compare/turn_corr
TURN_CORR_COMPARE_RELEASE = 21a0b6c
TURN_CORR_COMPARE_GIT ?= git
TURN_CORR_COMPARE_RTL ?= rtl/clock_gate.sv rtl/turn_mem.sv rtl/turn_corr.sv
TURN_CORR_COMPARE_WALL_S ?= 1800
TURN_CORR_COMPARE_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TURN_CORR_COMPARE_WRAPPER = $(TURN_CORR_COMPARE_SOURCE)/memory.sv
TURN_CORR_COMPARE_TOP = $(TURN_CORR_COMPARE_SOURCE)/compare.sv

TURN_CORR_COMPARE_REF = gatesyn ref --top turn_corr_compare --lib $(TURN_CORR_COMPARE_LIB) --blackbox delay_word
TURN_CORR_COMPARE_SYNTH = gatesyn --top turn_corr_compare --lib $(TURN_CORR_COMPARE_LIB) --blackbox delay_word \
	--threads 2 --period 7518 --registers keep --same-polarity --no-loops

# $(call turn_corr_compare_job,NAME,GOLDEN,CANDIDATE,KEYS) writes the job NAME.yaml
define turn_corr_compare_job
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/$(2)', 'in/release11.v.boxes']" \
		"  - ['in/$(3)', 'in/release11.v.boxes']" \
		"verilog_design1_top: 'turn_corr_compare'" \
		"verilog_design2_top: 'turn_corr_compare'" \
		"liberty_files: ['$(TURN_CORR_COMPARE_LIB)']" \
		"mode: reset" \
		"golden_x: free" \
		"clock: [clk]" \
		"reset: {rst_n: 0}" \
		"reset_cycles: 2" \
		"unset_registers: coupled" \
		"constants: {scan_en: 0}" \
		$(4) \
		"threads: 2" \
		"budget_wall_s: $(TURN_CORR_COMPARE_WALL_S)" \
		"report_json: $(1)/report.json" \
		"log_file: $(1)/eqcheck.log" > $(TURN_CORR_COMPARE_DIR)/$(1).yaml
	mkdir -p $(TURN_CORR_COMPARE_DIR)/$(1)
endef

# eqcheck reads word-level cells in the golden only, so each release is synthesized and proved
# equal to its own RTL, and the two netlists are then compared. The gates open while the reset is
# asserted, which the check follows only with the clears taken at the clock's edge.
.PHONY: compare-turn_corr
compare-turn_corr:
	rm -rf $(TURN_CORR_COMPARE_DIR)
	mkdir -p $(TURN_CORR_COMPARE_DIR)/in/release11_rtl
	$(TURN_CORR_COMPARE_GIT) show $(TURN_CORR_COMPARE_RELEASE):rtl/turn_mem.sv > $(TURN_CORR_COMPARE_DIR)/in/release11_rtl/turn_mem.sv
	$(TURN_CORR_COMPARE_GIT) show $(TURN_CORR_COMPARE_RELEASE):rtl/turn_corr.sv > $(TURN_CORR_COMPARE_DIR)/in/release11_rtl/turn_corr.sv
	$(TURN_CORR_COMPARE_REF) -o $(TURN_CORR_COMPARE_DIR)/in/release11.v $(TURN_CORR_COMPARE_WRAPPER) \
		$(TURN_CORR_COMPARE_DIR)/in/release11_rtl/turn_mem.sv $(TURN_CORR_COMPARE_DIR)/in/release11_rtl/turn_corr.sv \
		$(TURN_CORR_COMPARE_TOP) > $(TURN_CORR_COMPARE_DIR)/release11_ref.log 2>&1
	$(TURN_CORR_COMPARE_REF) -o $(TURN_CORR_COMPARE_DIR)/in/release12.v $(TURN_CORR_COMPARE_WRAPPER) \
		$(TURN_CORR_COMPARE_RTL) $(TURN_CORR_COMPARE_TOP) > $(TURN_CORR_COMPARE_DIR)/release12_ref.log 2>&1
	$(TURN_CORR_COMPARE_SYNTH) --stages $(TURN_CORR_COMPARE_DIR)/in/release11_stages \
		-o $(TURN_CORR_COMPARE_DIR)/in/release11_net.v $(TURN_CORR_COMPARE_WRAPPER) \
		$(TURN_CORR_COMPARE_DIR)/in/release11_rtl/turn_mem.sv $(TURN_CORR_COMPARE_DIR)/in/release11_rtl/turn_corr.sv \
		$(TURN_CORR_COMPARE_TOP) > $(TURN_CORR_COMPARE_DIR)/release11_synth.log 2>&1
	$(TURN_CORR_COMPARE_SYNTH) --stages $(TURN_CORR_COMPARE_DIR)/in/release12_stages \
		-o $(TURN_CORR_COMPARE_DIR)/in/release12_net.v $(TURN_CORR_COMPARE_WRAPPER) \
		$(TURN_CORR_COMPARE_RTL) $(TURN_CORR_COMPARE_TOP) > $(TURN_CORR_COMPARE_DIR)/release12_synth.log 2>&1
	cmp $(TURN_CORR_COMPARE_DIR)/in/release11.v.boxes $(TURN_CORR_COMPARE_DIR)/in/release12.v.boxes
	$(call turn_corr_compare_job,release11,release11.v,release11_net.v,"coarse_cells: true" "hints: ['in/release11_stages']")
	$(call turn_corr_compare_job,release12,release12.v,release12_net.v,"coarse_cells: true" "hints: ['in/release12_stages']")
	$(call turn_corr_compare_job,releases,release11_net.v,release12_net.v,"clears: at_edge" "control_rule: off")
	cd $$(realpath $(TURN_CORR_COMPARE_DIR)) && for job in release11 release12 releases; do \
		eqcheck --config $$job.yaml > $$job.out 2>&1; status=$$?; \
		echo "$$job: exit $$status, $$(grep -o 'Verdict: [A-Z-]*' $$job/eqcheck.log | tail -n 1)" | tee -a report.txt; \
		[ $$status -eq 0 ] || exit 1; \
	done
