# equivalence of the CI flow's last netlist with the RTL

EQCHECK_NETLIST ?= build/scan_stitch/blff.v
EQCHECK_STAGES ?= build/synth/stages
EQCHECK_WALL_S ?= 1800
# the sources of the netlist's release, with its design.json
EQCHECK_SOURCES ?= $(RELEASE_1_3_SOURCES)
# folder of the run below build/, one for each netlist that is checked
EQCHECK_DIR ?= eqcheck
EQCHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQCHECK_LIBS = $(EQCHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(EQCHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	$(EQCHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQCHECK_COMMA = ,
EQCHECK_LIB_LIST = $(subst ' ','$(EQCHECK_COMMA) ',$(patsubst %,'%',$(strip $(EQCHECK_LIBS))))

# Several clocks need control_rule off, so glitches and crossings are left to the crossing check.
# The scan enable is held low, which compares the scan flops in functional mode.
define EQCHECK_JOB
input_paths:
  - ['$(EQCHECK_DIR)/ref.v', '$(EQCHECK_DIR)/ref.v.boxes']
  - ['$(EQCHECK_DIR)/net.v', '$(EQCHECK_DIR)/ref.v.boxes']
verilog_design1_top: 'blff'
verilog_design2_top: 'blff'
liberty_files: [$(EQCHECK_LIB_LIST)]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3, cfg_clk, test_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['$(patsubst build/%,%,$(EQCHECK_STAGES))']
threads: 4
budget_wall_s: $(EQCHECK_WALL_S)
report_json: $(EQCHECK_DIR)/report.json
log_file: $(EQCHECK_DIR)/eqcheck.log
endef
export EQCHECK_JOB

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real build folder with every input one folder below. Any exit but 0 fails, "no answer" included.
.PHONY: equivalence
equivalence: $(EQCHECK_NETLIST) $(EQCHECK_SOURCES)/design.json
	test -d $(EQCHECK_STAGES)
	rm -rf build/$(EQCHECK_DIR)
	cd $(EQCHECK_SOURCES) && gatesyn $(CURDIR)/tools/reference.tcl $(abspath build/$(EQCHECK_DIR))/ref.v
	tclsh tools/drop_output.tcl $(EQCHECK_NETLIST) scan_out build/$(EQCHECK_DIR)/net.v
	printf '%s\n' "$$EQCHECK_JOB" > build/$(EQCHECK_DIR)/job.yaml
	cd $$(realpath build) && eqcheck --config $(EQCHECK_DIR)/job.yaml
