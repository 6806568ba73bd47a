# the interpolator and its tap memories against release 1.1, from reset, in $(BUILD)/compare/tap_interp

TAP_INTERP_COMPARE_DIR = $(BUILD)/compare/tap_interp
TAP_INTERP_COMPARE_RELEASE = 21a0b6c
TAP_INTERP_COMPARE_JOBS = tools/compare/tap_interp
# folder of the tap_interp.sv and tap_mem.sv under test, which a check of the comparison replaces
TAP_INTERP_COMPARE_RTL ?= $(RELEASE_1_3_SOURCES)/rtl
TAP_INTERP_COMPARE_CLOCK_GATE = $(RELEASE_1_3_SOURCES)/rtl/clock_gate.sv
TAP_INTERP_COMPARE_WALL_S ?= 900
TAP_INTERP_COMPARE_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TAP_INTERP_COMPARE_GOLDEN = $(TAP_INTERP_COMPARE_DIR)/release_1_1

# Parts: the memory alone and the unit with every gate held open by scan_en, each against
# release 1.1 in eqcheck, and the unit in functional mode against itself with the gates held open,
# proved in SymbiYosys (gates)
TAP_INTERP_COMPARE_PARTS = memory open gates
TAP_INTERP_COMPARE_SCAN_EN_memory = 0
TAP_INTERP_COMPARE_SCAN_EN_open = 1
TAP_INTERP_COMPARE_TOP_memory = tap_mem_compare
TAP_INTERP_COMPARE_GOLDEN_memory = $(TAP_INTERP_COMPARE_JOBS)/memories.sv $(TAP_INTERP_COMPARE_GOLDEN)/tap_mem.sv \
	$(TAP_INTERP_COMPARE_JOBS)/tap_mem_compare.sv
TAP_INTERP_COMPARE_CHANGED_memory = $(TAP_INTERP_COMPARE_JOBS)/memories.sv $(TAP_INTERP_COMPARE_CLOCK_GATE) \
	$(TAP_INTERP_COMPARE_RTL)/tap_mem.sv $(TAP_INTERP_COMPARE_JOBS)/tap_mem_compare.sv
TAP_INTERP_COMPARE_TOP_open = tap_interp_compare
TAP_INTERP_COMPARE_GOLDEN_open = $(TAP_INTERP_COMPARE_JOBS)/memories.sv $(TAP_INTERP_COMPARE_GOLDEN)/tap_mem.sv \
	$(TAP_INTERP_COMPARE_GOLDEN)/tap_interp.sv $(TAP_INTERP_COMPARE_JOBS)/compare.sv
TAP_INTERP_COMPARE_CHANGED_open = $(TAP_INTERP_COMPARE_JOBS)/memories.sv $(TAP_INTERP_COMPARE_CLOCK_GATE) \
	$(TAP_INTERP_COMPARE_RTL)/tap_mem.sv $(TAP_INTERP_COMPARE_RTL)/tap_interp.sv $(TAP_INTERP_COMPARE_JOBS)/compare.sv

# Solver steps, two to a clock cycle. The induction closes at 4 cycles on the step invariants of
# the harness. A failed proof is run again from reset for 24 cycles, which reach the last shadow
# write of the first turn, so that it leaves a counterexample from reset.
TAP_INTERP_COMPARE_DEPTH ?= 8
TAP_INTERP_COMPARE_PROOF_S ?= 900
TAP_INTERP_COMPARE_REACH ?= 48
TAP_INTERP_COMPARE_REACH_S ?= 1800

# eqcheck keeps more threads busy than its job asks for, so a list of processors can hold it to them
TAP_INTERP_COMPARE_CPUS ?=
TAP_INTERP_COMPARE_PIN = $(if $(TAP_INTERP_COMPARE_CPUS),taskset -c $(TAP_INTERP_COMPARE_CPUS))

# $(call tap_interp_compare_part,PART): release 1.1 as a reference, the unit under test as a netlist,
# and the check in the real folder with its inputs one folder below, since eqcheck refuses links and
# inputs beside it. A part's verdict is written to its verdict.txt.
define tap_interp_compare_part
	mkdir -p $(TAP_INTERP_COMPARE_DIR)/$(1)/in $(TAP_INTERP_COMPARE_DIR)/$(1)/out
	gatesyn ref --top $(TAP_INTERP_COMPARE_TOP_$(1)) --lib $(TAP_INTERP_COMPARE_LIBERTY) --blackbox memory_access \
		-o $(TAP_INTERP_COMPARE_DIR)/$(1)/in/ref.v --findings $(TAP_INTERP_COMPARE_DIR)/$(1)/in/ref.findings \
		$(TAP_INTERP_COMPARE_GOLDEN_$(1)) > $(TAP_INTERP_COMPARE_DIR)/$(1)/ref.log 2>&1
	gatesyn $(TAP_INTERP_COMPARE_JOBS)/synth.tcl $(TAP_INTERP_COMPARE_DIR)/$(1)/in $(TAP_INTERP_COMPARE_TOP_$(1)) \
		$(TAP_INTERP_COMPARE_CHANGED_$(1)) > $(TAP_INTERP_COMPARE_DIR)/$(1)/synth.log 2>&1
	sed -e 's|@TOP@|$(TAP_INTERP_COMPARE_TOP_$(1))|' -e 's|@LIBERTY@|$(TAP_INTERP_COMPARE_LIBERTY)|' \
		-e 's|@WALL_S@|$(TAP_INTERP_COMPARE_WALL_S)|' -e 's|@SCAN_EN@|$(TAP_INTERP_COMPARE_SCAN_EN_$(1))|' \
		$(TAP_INTERP_COMPARE_JOBS)/job.yaml > $(TAP_INTERP_COMPARE_DIR)/$(1)/job.yaml
	cd $$(realpath $(TAP_INTERP_COMPARE_DIR)/$(1)) && \
		{ $(TAP_INTERP_COMPARE_PIN) eqcheck --config job.yaml > eqcheck.out 2>&1; echo "$$?" > exit.txt; }
	@echo "$(1): exit $$(cat $(TAP_INTERP_COMPARE_DIR)/$(1)/exit.txt), $$(grep -m 1 'Verdict' \
		$(TAP_INTERP_COMPARE_DIR)/$(1)/eqcheck.out | sed 's/^.*Verdict: //')" | tee $(TAP_INTERP_COMPARE_DIR)/$(1)/verdict.txt
endef

# The gates part in its own folder. The proof runs the base case and the induction side by side,
# two threads, and a time-out or any status but PASS fails. A failed induction leaves no trace from
# reset, so then the run from reset looks for one, on one thread.
define tap_interp_compare_gates
	mkdir -p $(TAP_INTERP_COMPARE_DIR)/gates
	sed -e 's|@DEPTH@|$(TAP_INTERP_COMPARE_DEPTH)|' -e 's|@REACH@|$(TAP_INTERP_COMPARE_REACH)|' \
		-e 's|@JOBS@|$(abspath $(TAP_INTERP_COMPARE_JOBS))|' -e 's|@RTL@|$(abspath $(TAP_INTERP_COMPARE_RTL))|' \
		-e 's|@CLOCK_GATE@|$(abspath $(TAP_INTERP_COMPARE_CLOCK_GATE))|' $(TAP_INTERP_COMPARE_JOBS)/gates.sby > $(TAP_INTERP_COMPARE_DIR)/gates/gates.sby
	cd $(TAP_INTERP_COMPARE_DIR)/gates && { start=$$(date +%s); \
		$(TAP_INTERP_COMPARE_PIN) timeout $(TAP_INTERP_COMPARE_PROOF_S) sby -f gates.sby prove > prove.out 2>&1; \
		echo "$$?" > exit.txt; status=$$(grep -o 'DONE ([A-Z]*' prove.out | sed 's/DONE (//'); \
		if [ "$$status" = FAIL ]; then reach="counterexample from reset in gates_prove/engine_0/trace.vcd"; \
		elif [ "$$status" != PASS ]; then \
			$(TAP_INTERP_COMPARE_PIN) timeout $(TAP_INTERP_COMPARE_REACH_S) sby -f gates.sby reach > reach.out 2>&1; \
			reach=$$(grep -o 'DONE ([A-Z]*' reach.out | sed 's/DONE (//'); \
			if [ "$$reach" = FAIL ]; then reach="counterexample from reset in gates_reach/engine_0/trace.vcd"; \
			else reach="no counterexample from reset ($${reach:-no answer})"; fi; \
		fi; \
		echo "gates: exit $$(cat exit.txt), $${status:-no answer}$${reach:+, $$reach}, $$(( $$(date +%s) - start )) s" \
			> verdict.txt; }
	@cat $(TAP_INTERP_COMPARE_DIR)/gates/verdict.txt
endef

.PHONY: compare-tap_interp

compare-tap_interp: $(RELEASE_1_3_SOURCES)/sources.sha256
	rm -rf $(TAP_INTERP_COMPARE_DIR)
	mkdir -p $(TAP_INTERP_COMPARE_GOLDEN)
	git show $(TAP_INTERP_COMPARE_RELEASE):rtl/tap_interp.sv > $(TAP_INTERP_COMPARE_GOLDEN)/tap_interp.sv
	git show $(TAP_INTERP_COMPARE_RELEASE):rtl/tap_mem.sv > $(TAP_INTERP_COMPARE_GOLDEN)/tap_mem.sv
	$(call tap_interp_compare_part,memory)
	$(call tap_interp_compare_part,open)
	$(tap_interp_compare_gates)
	@# every part runs, and only exit 0 of each passes, so no answer fails too
	@cat $(foreach part,$(TAP_INTERP_COMPARE_PARTS),$(TAP_INTERP_COMPARE_DIR)/$(part)/verdict.txt) \
		> $(TAP_INTERP_COMPARE_DIR)/verdict.txt
	@if grep -qv '^[a-z]*: exit 0,' $(TAP_INTERP_COMPARE_DIR)/verdict.txt; then \
		echo "COMPARE TAP_INTERP FAIL"; exit 1; else echo "COMPARE TAP_INTERP PASS"; fi
