# fir_sum of release 1.1 against the RTL, from reset, with y0 and y1 compared only while y_valid is high

COMPARE_FIR_SUM_DIR = $(BUILD)/compare/fir_sum
COMPARE_FIR_SUM_RELEASE ?= 21a0b6c
COMPARE_FIR_SUM_RTL ?= $(RELEASE_1_3_SOURCES)/rtl/fir_sum.sv
COMPARE_FIR_SUM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
COMPARE_FIR_SUM_WRAPPER = tools/compare/fir_sum/fir_sum_compare.sv

.PHONY: compare-fir_sum

# Release 1.1 is the golden reference as written. The candidate is synthesized, which eqcheck
# needs, and the synthesis proves itself against its own RTL. Only exit 0 passes.
compare-fir_sum: $(RELEASE_1_3_SOURCES)/sources.sha256
	rm -rf $(COMPARE_FIR_SUM_DIR)
	mkdir -p $(COMPARE_FIR_SUM_DIR)/release $(COMPARE_FIR_SUM_DIR)/in
	git show $(COMPARE_FIR_SUM_RELEASE):rtl/clock_gate.sv > $(COMPARE_FIR_SUM_DIR)/release/clock_gate.sv
	git show $(COMPARE_FIR_SUM_RELEASE):rtl/fir_sum.sv > $(COMPARE_FIR_SUM_DIR)/release/fir_sum.sv
	gatesyn ref --top fir_sum_compare --lib $(COMPARE_FIR_SUM_LIB) \
		-o $(COMPARE_FIR_SUM_DIR)/in/release.v --findings $(COMPARE_FIR_SUM_DIR)/release.findings \
		$(COMPARE_FIR_SUM_DIR)/release/clock_gate.sv $(COMPARE_FIR_SUM_DIR)/release/fir_sum.sv $(COMPARE_FIR_SUM_WRAPPER)
	gatesyn --top fir_sum_compare --lib $(COMPARE_FIR_SUM_LIB) --period 7518 --same-polarity --threads 2 \
		-o $(COMPARE_FIR_SUM_DIR)/in/candidate.v --stages $(COMPARE_FIR_SUM_DIR)/in/stages \
		$(RELEASE_1_3_SOURCES)/rtl/clock_gate.sv $(COMPARE_FIR_SUM_RTL) $(COMPARE_FIR_SUM_WRAPPER) > $(COMPARE_FIR_SUM_DIR)/synth.log 2>&1
	sed 's#@LIBERTY@#$(COMPARE_FIR_SUM_LIB)#' tools/compare/fir_sum/job.yaml > $(COMPARE_FIR_SUM_DIR)/job.yaml
	cd $$(realpath $(COMPARE_FIR_SUM_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -E 'Verdict' eqcheck.out; exit $$status
