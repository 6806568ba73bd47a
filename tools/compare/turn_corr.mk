# correction unit and delay memory against release 1.1, from reset, in $(BUILD)/compare/turn_corr

TURN_CORR_COMPARE_DIR = $(BUILD)/compare/turn_corr
TURN_CORR_COMPARE_WHOLE_DIR = $(BUILD)/compare/turn_corr_whole
TURN_CORR_COMPARE_SOURCE = tools/compare/turn_corr
TURN_CORR_COMPARE_RELEASE = 21a0b6c
TURN_CORR_COMPARE_GIT ?= git
TURN_CORR_COMPARE_RTL ?= $(addprefix $(RELEASE_1_3_SOURCES)/rtl/,clock_gate.sv turn_mem.sv turn_corr.sv)
TURN_CORR_COMPARE_WALL_S ?= 1800
TURN_CORR_COMPARE_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TURN_CORR_COMPARE_WRAPPER = $(TURN_CORR_COMPARE_SOURCE)/memory.sv
TURN_CORR_COMPARE_TOP = $(TURN_CORR_COMPARE_SOURCE)/compare.sv
TURN_CORR_COMPARE_MEMORY_TOP = $(TURN_CORR_COMPARE_SOURCE)/memory_compare.sv
TURN_CORR_COMPARE_SHIM = $(TURN_CORR_COMPARE_SOURCE)/memory_shim.sv

TURN_CORR_COMPARE_REF = gatesyn ref --lib $(TURN_CORR_COMPARE_LIB) --blackbox delay_word
TURN_CORR_COMPARE_SYNTH = gatesyn --lib $(TURN_CORR_COMPARE_LIB) --blackbox delay_word \
	--threads 2 --period 7518 --registers keep --same-polarity --no-loops

# The designs, each a top and its sources. The release 1.1 files are taken by git show into in/r11,
# and release 1.2's memory is copied into in/r12 with its module renamed turn_mem_r12, for the shim.
TURN_CORR_COMPARE_R11 = in/r11/turn_mem.sv in/r11/turn_corr.sv
TURN_CORR_COMPARE_R12_MEMORY = $(filter %clock_gate.sv,$(TURN_CORR_COMPARE_RTL)) in/r12/turn_mem_r12.sv \
	$(TURN_CORR_COMPARE_SHIM)
TURN_CORR_COMPARE_DESIGNS = release11 release12 memory11 memory12 hybrid
TURN_CORR_COMPARE_TOP_release11 = turn_corr_compare
TURN_CORR_COMPARE_FILES_release11 = $(TURN_CORR_COMPARE_WRAPPER) $(TURN_CORR_COMPARE_R11) $(TURN_CORR_COMPARE_TOP)
TURN_CORR_COMPARE_TOP_release12 = turn_corr_compare
TURN_CORR_COMPARE_FILES_release12 = $(TURN_CORR_COMPARE_WRAPPER) $(TURN_CORR_COMPARE_RTL) $(TURN_CORR_COMPARE_TOP)
TURN_CORR_COMPARE_TOP_memory11 = turn_mem_compare
TURN_CORR_COMPARE_FILES_memory11 = $(TURN_CORR_COMPARE_WRAPPER) in/r11/turn_mem.sv $(TURN_CORR_COMPARE_MEMORY_TOP)
TURN_CORR_COMPARE_TOP_memory12 = turn_mem_compare
TURN_CORR_COMPARE_FILES_memory12 = $(TURN_CORR_COMPARE_WRAPPER) $(TURN_CORR_COMPARE_R12_MEMORY) \
	$(TURN_CORR_COMPARE_MEMORY_TOP)
TURN_CORR_COMPARE_TOP_hybrid = turn_corr_compare
TURN_CORR_COMPARE_FILES_hybrid = $(TURN_CORR_COMPARE_WRAPPER) $(TURN_CORR_COMPARE_R12_MEMORY) in/r11/turn_corr.sv \
	$(TURN_CORR_COMPARE_TOP)

# The proofs, each NAME: TOP GOLDEN CANDIDATE, and KIND rtl (a design against its own netlist, with
# its inner stages as hints) or nets (two netlists). The chain is in the comment of compare-turn_corr.
TURN_CORR_COMPARE_JOBS = release11 release12 memory11 memory12 hybrid memory step
TURN_CORR_COMPARE_JOB_release11 = turn_corr_compare release11.v release11_net.v rtl
TURN_CORR_COMPARE_JOB_release12 = turn_corr_compare release12.v release12_net.v rtl
TURN_CORR_COMPARE_JOB_memory11 = turn_mem_compare memory11.v memory11_net.v rtl
TURN_CORR_COMPARE_JOB_memory12 = turn_mem_compare memory12.v memory12_net.v rtl
TURN_CORR_COMPARE_JOB_hybrid = turn_corr_compare hybrid.v hybrid_net.v rtl
TURN_CORR_COMPARE_JOB_memory = turn_mem_compare memory11_net.v memory12_net.v nets
TURN_CORR_COMPARE_JOB_step = turn_corr_compare hybrid_net.v release12_net.v nets
TURN_CORR_COMPARE_KEYS_rtl = "coarse_cells: true" "hints: ['in/$(basename $(2))_stages']"
TURN_CORR_COMPARE_KEYS_nets = "clears: at_edge" "control_rule: off"

# $(call turn_corr_compare_inputs,DIR,DESIGNS): release 1.1's files, the renamed copy of release
# 1.2's memory, and each design's reference and netlist in DIR/in. Every design has release 1.1's
# black box of the stored word.
define turn_corr_compare_inputs
	rm -rf $(1)
	mkdir -p $(1)/in/r11 $(1)/in/r12
	$(TURN_CORR_COMPARE_GIT) show $(TURN_CORR_COMPARE_RELEASE):rtl/turn_mem.sv > $(1)/in/r11/turn_mem.sv
	$(TURN_CORR_COMPARE_GIT) show $(TURN_CORR_COMPARE_RELEASE):rtl/turn_corr.sv > $(1)/in/r11/turn_corr.sv
	sed 's/^module turn_mem (/module turn_mem_r12 (/' $(filter %turn_mem.sv,$(TURN_CORR_COMPARE_RTL)) \
		> $(1)/in/r12/turn_mem_r12.sv
	test "$$(grep -c '^module turn_mem_r12 (' $(1)/in/r12/turn_mem_r12.sv)" = 1
	$(foreach design,$(2),
	$(TURN_CORR_COMPARE_REF) --top $(TURN_CORR_COMPARE_TOP_$(design)) -o $(1)/in/$(design).v \
		$(patsubst in/%,$(1)/in/%,$(TURN_CORR_COMPARE_FILES_$(design))) > $(1)/$(design)_ref.log 2>&1
	$(TURN_CORR_COMPARE_SYNTH) --top $(TURN_CORR_COMPARE_TOP_$(design)) --stages $(1)/in/$(design)_stages \
		-o $(1)/in/$(design)_net.v $(patsubst in/%,$(1)/in/%,$(TURN_CORR_COMPARE_FILES_$(design))) \
		> $(1)/$(design)_synth.log 2>&1
	cmp $(1)/in/release11.v.boxes $(1)/in/$(design).v.boxes)
endef

# $(call turn_corr_compare_job,DIR,NAME,TOP,GOLDEN,CANDIDATE,KEYS) writes the job DIR/NAME.yaml
define turn_corr_compare_job
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/$(4)', 'in/release11.v.boxes']" \
		"  - ['in/$(5)', 'in/release11.v.boxes']" \
		"verilog_design1_top: '$(3)'" \
		"verilog_design2_top: '$(3)'" \
		"liberty_files: ['$(TURN_CORR_COMPARE_LIB)']" \
		"mode: reset" \
		"golden_x: free" \
		"clock: [clk]" \
		"reset: {rst_n: 0}" \
		"reset_cycles: 2" \
		"unset_registers: coupled" \
		"constants: {scan_en: 0}" \
		$(6) \
		"threads: 2" \
		"budget_wall_s: $(TURN_CORR_COMPARE_WALL_S)" \
		"report_json: $(2)/report.json" \
		"log_file: $(2)/eqcheck.log" > $(1)/$(2).yaml
	mkdir -p $(1)/$(2)
endef

# the jobs of compare-turn_corr from their lists
define turn_corr_compare_jobs
	$(foreach job,$(TURN_CORR_COMPARE_JOBS),
	$(call turn_corr_compare_job,$(TURN_CORR_COMPARE_DIR),$(job),$(word 1,$(TURN_CORR_COMPARE_JOB_$(job))),$(word 2,$(TURN_CORR_COMPARE_JOB_$(job))),$(word 3,$(TURN_CORR_COMPARE_JOB_$(job))),$(call TURN_CORR_COMPARE_KEYS_$(word 4,$(TURN_CORR_COMPARE_JOB_$(job))),,$(word 2,$(TURN_CORR_COMPARE_JOB_$(job))))))
endef

# $(call turn_corr_compare_run,DIR,JOBS): every job runs in the real folder with its inputs one
# folder below, since eqcheck refuses links and inputs beside it, and each verdict goes to
# report.txt. Only exit 0 passes, so no answer fails too.
define turn_corr_compare_run
	cd $$(realpath $(1)) || exit 1; status=0; for job in $(2); do \
		eqcheck --config $$job.yaml > $$job.out 2>&1; code=$$?; \
		echo "$$job: exit $$code, $$(grep -o 'Verdict: [A-Z-]*' $$job/eqcheck.log | tail -n 1)" | tee -a report.txt; \
		[ $$code -eq 0 ] || status=1; \
	done; exit $$status
endef

# eqcheck reads word-level cells in the golden only, so each design is synthesized and proved equal
# to its own RTL, and netlists are then compared. The gates open while the reset is asserted, which
# the check follows only with the clears taken at the clock's edge.
#
# One proof of release 1.1's netlist against release 1.2's finds no relation for the new register
# read_issued_q of the delay memory and the four clock gates (compare-turn_corr-whole). The change is
# therefore proved in two steps, through a hybrid: release 1.1's correction unit holding release
# 1.2's memory behind release 1.1's ports (memory_shim.sv, scan enable low).
#   memory11, memory, memory12: release 1.1's memory RTL = its netlist = release 1.2's memory
#     netlist (behind the shim) = release 1.2's memory RTL (behind the shim), from reset, with the
#     stored word a shared black box compared at its pins.
#   hybrid, step, release12: the hybrid's RTL = its netlist = release 1.2's netlist = release 1.2's
#     RTL (the three clock gates of the correction unit).
# The hybrid is release 1.1's correction unit with its memory replaced by one that acts the same
# from reset for every input sequence, and the memory's output is a register, so the hybrid acts
# as release 1.1 from reset: release 1.1 = hybrid = release 1.2. This last step, the replacement
# of a part by an equal part, is an argument and not a proof run by the tool. release11 proves
# release 1.1's netlist, which compare-turn_corr-whole reads.
.PHONY: compare-turn_corr compare-turn_corr-whole
compare-turn_corr: $(RELEASE_1_3_SOURCES)/sources.sha256
	$(call turn_corr_compare_inputs,$(TURN_CORR_COMPARE_DIR),$(TURN_CORR_COMPARE_DESIGNS))
	$(turn_corr_compare_jobs)
	$(call turn_corr_compare_run,$(TURN_CORR_COMPARE_DIR),$(TURN_CORR_COMPARE_JOBS))

# The one proof of release 1.1's netlist against release 1.2's. It ended without an answer (exit 2)
# on this machine, so it stays out of compare-turn_corr and its result is reported, not passed.
compare-turn_corr-whole: $(RELEASE_1_3_SOURCES)/sources.sha256
	$(call turn_corr_compare_inputs,$(TURN_CORR_COMPARE_WHOLE_DIR),release11 release12)
	$(call turn_corr_compare_job,$(TURN_CORR_COMPARE_WHOLE_DIR),releases,turn_corr_compare,release11_net.v,release12_net.v,$(TURN_CORR_COMPARE_KEYS_nets))
	$(call turn_corr_compare_run,$(TURN_CORR_COMPARE_WHOLE_DIR),releases)
