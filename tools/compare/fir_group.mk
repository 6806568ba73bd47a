# fir_group of release 1.1 against the RTL, from reset, every output in every cycle

COMPARE_FIR_GROUP_DIR = $(BUILD)/compare/fir_group
COMPARE_FIR_GROUP_RELEASE ?= 21a0b6c
COMPARE_FIR_GROUP_RTL ?= $(RELEASE_1_3_SOURCES)/rtl/fir_group.sv
COMPARE_FIR_GROUP_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: compare-fir_group

# Release 1.1 is the golden reference as written. The candidate is synthesized, which eqcheck
# needs, and the synthesis proves itself against its own RTL. Only exit 0 passes.
compare-fir_group: $(RELEASE_1_3_SOURCES)/sources.sha256
	rm -rf $(COMPARE_FIR_GROUP_DIR)
	mkdir -p $(COMPARE_FIR_GROUP_DIR)/release $(COMPARE_FIR_GROUP_DIR)/in
	git show $(COMPARE_FIR_GROUP_RELEASE):rtl/clock_gate.sv > $(COMPARE_FIR_GROUP_DIR)/release/clock_gate.sv
	git show $(COMPARE_FIR_GROUP_RELEASE):rtl/fir_group.sv > $(COMPARE_FIR_GROUP_DIR)/release/fir_group.sv
	gatesyn ref --top fir_group --lib $(COMPARE_FIR_GROUP_LIB) \
		-o $(COMPARE_FIR_GROUP_DIR)/in/release.v --findings $(COMPARE_FIR_GROUP_DIR)/release.findings \
		$(COMPARE_FIR_GROUP_DIR)/release/clock_gate.sv $(COMPARE_FIR_GROUP_DIR)/release/fir_group.sv
	gatesyn --top fir_group --lib $(COMPARE_FIR_GROUP_LIB) --period 7518 --same-polarity --threads 2 \
		-o $(COMPARE_FIR_GROUP_DIR)/in/candidate.v --stages $(COMPARE_FIR_GROUP_DIR)/in/stages \
		$(RELEASE_1_3_SOURCES)/rtl/clock_gate.sv $(COMPARE_FIR_GROUP_RTL) > $(COMPARE_FIR_GROUP_DIR)/synth.log 2>&1
	sed 's#@LIBERTY@#$(COMPARE_FIR_GROUP_LIB)#' tools/compare/fir_group/job.yaml > $(COMPARE_FIR_GROUP_DIR)/job.yaml
	cd $$(realpath $(COMPARE_FIR_GROUP_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -E 'Verdict' eqcheck.out; exit $$status
