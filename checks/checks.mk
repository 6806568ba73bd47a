# own checks beside sign-off, reports in build/checks

CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECKS_DIR = $(BUILD)/checks
CHECK_CORNERS = slow fast
CHECK_SCAN_CHAINS = 8

# The checks read the signed-off layout of the full flow, with the chains as they stand once the
# spare flops have joined them. An input given on make's command line is taken as it is,
# otherwise the flow first brings it up to date.
CHECK_DEF ?= $(BUILD)/final/$(DESIGN).def
CHECK_NETLIST ?= $(BUILD)/final/$(DESIGN).v
CHECK_FLOORPLAN_DB ?= $(BUILD)/floorplan/$(DESIGN).odb
CHECK_CHAINS ?= $(BUILD)/spares/$(DESIGN).chains.txt
CHECK_SPEF_DIRS ?= $(BUILD)/signoff/full/parasitics $(BUILD)/signoff/quick/parasitics
check_input = $(if $(filter command line,$(origin $(1))),,$($(1)))

# The timing checks keep to OpenROAD's commands and read the DEF, so that OpenROAD itself can
# also run them (TIMING_CMD="openroad -exit -no_splash -no_init").
TIMING_CMD ?= $(PNR_CMD)

# simulation models
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_MEMORIES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
CHECK_MODELS = +define+FUNCTIONAL \
	$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(patsubst %,$(CHECK_KIT)/sg13g2_sram/verilog/%.v,$(CHECK_MEMORIES) RM_IHPSG13_1P_core_behavioral_bm_bist)

# The simulator's command line stands in tools/, as $(call SIM_RUN,TOP,FILE_LIST).
define require_simulator
	@$(if $(value SIM_RUN),true,echo "$@: SIM_RUN, the simulator's command line, is not set" >&2; exit 1)
endef

# $(call finish_report,PART,REPORT) adds a part's report to the whole, or says why it has none
define finish_report
	if ! grep -qE '^[A-Z][A-Z ]+ (PASS|FAIL)' $(1).rpt 2>/dev/null; then \
		{ echo "$(notdir $(1)) did not finish:"; grep -m 1 -E '^(Error|ERROR|FATAL)' $(1).log || tail -n 5 $(1).log; } >> $(1).rpt; \
	fi; \
	grep -qE '^[A-Z][A-Z ]+ PASS' $(1).rpt || status=1; \
	cat $(1).rpt >> $(2); \
	echo >> $(2)
endef

# $(call timing_check,NAME) runs checks/NAME.tcl in one session a corner
define timing_check
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/$(1).*
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
		echo "$(1): $$corner corner, log in $(CHECKS_DIR)/$(1).$$corner.log"; \
		CHECK_DEF=$(CHECK_DEF) CHECK_CORNER=$$corner CHECK_REPORT=$(CHECKS_DIR)/$(1).$$corner.rpt \
			CHECK_SPEF_DIRS="$(CHECK_SPEF_DIRS)" $(TIMING_CMD) checks/$(1).tcl \
			> $(CHECKS_DIR)/$(1).$$corner.log 2>&1 || status=1; \
		$(call finish_report,$(CHECKS_DIR)/$(1).$$corner,$(CHECKS_DIR)/$(1).rpt); \
	done; \
	grep -E '(PASS|FAIL|NO LIMIT|did not finish|^Error)' $(CHECKS_DIR)/$(1).rpt; \
	echo "report in $(CHECKS_DIR)/$(1).rpt"; \
	exit $$status
endef

# $(call bench,PART,TOP,REPORT) runs a testbench from PART.f and adds its lines to REPORT
define bench
	echo "$(notdir $(1)): log in $(1).log"; \
	$(call SIM_RUN,$(2),$(1).f) > $(1).log 2>&1 || status=1; \
	grep -E '^(reset released|unknown|shifted|chain [0-9]|[A-Z][A-Z ]+ (PASS|FAIL))' $(1).log > $(1).rpt; \
	$(call finish_report,$(1),$(3))
endef

.PHONY: check-clock-tree check-gray check-outline check-reset-x check-scan-shift own-checks power-breakdown

check-clock-tree: $(call check_input,CHECK_DEF)
	$(call timing_check,clock_tree)

check-gray: $(call check_input,CHECK_DEF)
	$(call timing_check,gray_buses)

check-outline: $(call check_input,CHECK_FLOORPLAN_DB)
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/outline.*
	@status=0; \
	CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) CHECK_REPORT=$(CHECKS_DIR)/outline.floorplan.rpt \
		$(PNR_CMD) checks/outline.tcl > $(CHECKS_DIR)/outline.floorplan.log 2>&1 || status=1; \
	$(call finish_report,$(CHECKS_DIR)/outline.floorplan,$(CHECKS_DIR)/outline.rpt); \
	cat $(CHECKS_DIR)/outline.rpt; \
	exit $$status

# With CHECK_NETLIST= empty on the command line, only the RTL is simulated.
check-reset-x: $(call check_input,CHECK_NETLIST)
	$(require_simulator)
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/reset_x*
	@test -n "$(CHECK_RTL)" || { echo "$@: design.json lists no RTL files" >&2; exit 1; }
	@printf '%s\n' $(CHECK_MODELS) $(CHECK_RTL) checks/reset_x_tb.sv > $(CHECKS_DIR)/reset_x_rtl.f
	@$(if $(CHECK_NETLIST),printf '%s\n' $(CHECK_MODELS) $(CHECK_NETLIST) checks/reset_x_tb.sv > $(CHECKS_DIR)/reset_x_netlist.f)
	@status=0; \
	echo "RTL: $(CHECK_RTL)" > $(CHECKS_DIR)/reset_x.rpt; \
	$(call bench,$(CHECKS_DIR)/reset_x_rtl,reset_x_tb,$(CHECKS_DIR)/reset_x.rpt); \
	if [ -n "$(CHECK_NETLIST)" ]; then \
		echo "netlist: $(CHECK_NETLIST)" >> $(CHECKS_DIR)/reset_x.rpt; \
		$(call bench,$(CHECKS_DIR)/reset_x_netlist,reset_x_tb,$(CHECKS_DIR)/reset_x.rpt); \
	else \
		echo "netlist: not simulated, CHECK_NETLIST is empty" >> $(CHECKS_DIR)/reset_x.rpt; \
	fi; \
	cat $(CHECKS_DIR)/reset_x.rpt; \
	exit $$status

# memory inputs against flops reset between core_clk edges, on the head's synthesized netlist
MEMORY_RESETS_NETLIST ?= $(BUILD)/compact/synth/$(DESIGN).v
MEMORY_RESETS_LIBERTY = $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(patsubst %,$(CHECK_KIT)/sg13g2_sram/lib/%_slow_1p08V_125C.lib,$(CHECK_MEMORIES))

.PHONY: check-memory-resets
check-memory-resets: $(call check_input,MEMORY_RESETS_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@test -f $(MEMORY_RESETS_NETLIST) || { echo "$@: no netlist $(MEMORY_RESETS_NETLIST)" >&2; exit 1; }
	@python3 checks/memory_resets.py $(MEMORY_RESETS_NETLIST) $(CHECKS_DIR)/memory_resets.rpt $(MEMORY_RESETS_LIBERTY) \
		| grep -E '^MEMORY RESETS'; \
	status=$${PIPESTATUS[0]}; \
	echo "report in $(CHECKS_DIR)/memory_resets.rpt"; \
	exit $$status

check-scan-shift: $(call check_input,CHECK_NETLIST) $(call check_input,CHECK_CHAINS)
	$(require_simulator)
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/scan_shift*
	@test -n "$(CHECK_NETLIST)" || { echo "$@: CHECK_NETLIST is empty" >&2; exit 1; }
	@tclsh checks/scan_chains.tcl $(CHECK_CHAINS) $(CHECK_SCAN_CHAINS) $(CHECKS_DIR)/scan_shift.plusargs
	@printf '%s\n' $(CHECK_MODELS) $(CHECK_NETLIST) checks/scan_shift_tb.sv > $(CHECKS_DIR)/scan_shift_netlist.f
	@cat $(CHECKS_DIR)/scan_shift.plusargs >> $(CHECKS_DIR)/scan_shift_netlist.f
	@status=0; \
	echo "netlist: $(CHECK_NETLIST), chains from $(CHECK_CHAINS)" > $(CHECKS_DIR)/scan_shift.rpt; \
	$(call bench,$(CHECKS_DIR)/scan_shift_netlist,scan_shift_tb,$(CHECKS_DIR)/scan_shift.rpt); \
	cat $(CHECKS_DIR)/scan_shift.rpt; \
	exit $$status

.PHONY: check-spares check-spares-faults excepted-endpoints

# Spares connected by a change in metal alone, one instance name a line, with blank lines and
# lines from # on left out. Empty means that every spare is free.
CHECK_SPARES_USED ?=

check-spares: $(call check_input,CHECK_DEF)
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/spares.*
	@status=0; \
	CHECK_DEF=$(CHECK_DEF) CHECK_SPARES_USED=$(CHECK_SPARES_USED) CHECK_REPORT=$(CHECKS_DIR)/spares.layout.rpt \
		$(PNR_CMD) checks/spares.tcl > $(CHECKS_DIR)/spares.layout.log 2>&1 || status=1; \
	$(call finish_report,$(CHECKS_DIR)/spares.layout,$(CHECKS_DIR)/spares.rpt); \
	grep -E '(^item |PASS|FAIL|did not finish|^Error)' $(CHECKS_DIR)/spares.rpt; \
	echo "report in $(CHECKS_DIR)/spares.rpt"; \
	exit $$status

# The spare check must fail on each faulty copy of CHECK_DEF, with CHECK_SPARES_USED, in exactly
# the items given after the colon. The group fault deletes an array group, the gate fault clocks a
# spare flop from a clock gate.
SPARE_FAULTS = group:1 gate:4

# The change in metal alone of release 1.4 and its list make the other cases. Its flop in use is
# clocked from a clock gate (used_gate) or taken out of its chain (bypass). Its list is left out
# (unlisted), short of one cell (omitted), longer by a free cell (stale) or by names that are no
# logic spares (foreign), and with its own list the change must pass (listed).
CHECK_ECO_DEF ?= $(BUILD)/eco/final/$(DESIGN).def
CHECK_ECO_USED ?= $(BUILD)/eco/final/$(DESIGN).spares_used.txt
SPARE_ECO_FAULTS = used_gate:4 bypass:4
SPARE_LIST_FAULTS = unlisted:4,5 omitted:5 stale:6 foreign:6 listed:pass
SPARE_OMITTED_CELL = spare_6_3_inv0
SPARE_STALE_CELL = spare_6_3_nor1
SPARE_FOREIGN_CELLS = spare_6_3_tiehi0 spare_6_3_mux1 scan_lockup_0_0

# $(call spare_case,NAME,LAYOUT,LIST,RESULT) runs the spare check on one case and adds to the
# summary whether it gave RESULT, which is pass or the failed items joined by commas
define spare_case
	base=$(CHECKS_DIR)/spares_faults/$(1); \
	CHECK_DEF=$(2) CHECK_SPARES_USED=$(3) CHECK_REPORT=$$base.rpt $(PNR_CMD) checks/spares.tcl > $$base.log 2>&1; \
	if grep -q '^SPARES PASS' $$base.rpt 2>/dev/null; then \
		given=pass; \
	else \
		given=$$(sed -n 's/^SPARES FAIL: //p' $$base.rpt 2>/dev/null | grep -oE 'item [0-9]+' | cut -d ' ' -f 2 | paste -sd ,); \
	fi; \
	if [ "$${given:-none}" = "$(4)" ]; then \
		echo "$(1) case: the check gave $$given as it must, report in $$base.rpt" >> $$summary; \
	else \
		echo "$(1) case: the check gave $${given:-no result} and not $(4), log in $$base.log" >> $$summary; \
		status=1; \
	fi; \
	grep -E '^(  problem|item |SPARES )' $$base.rpt 2>/dev/null | sed 's/^ */    /' >> $$summary; \
	echo >> $$summary
endef

# $(call spare_layout_faults,FAULTS,LAYOUT,LIST) builds each faulty copy of LAYOUT and checks it with LIST
define spare_layout_faults
	for fault in $(1); do \
		name=$${fault%%:*}; items=$${fault##*:}; \
		if ! CHECK_DEF=$(2) FAULT=$$name FAULT_DEF=$$folder/$$name.def \
				$(PNR_CMD) checks/spares_faults.tcl > $$folder/$$name.build.log 2>&1; then \
			{ echo "$$name fault: no faulty layout, log in $$folder/$$name.build.log"; grep -m 1 -E '^(Error|ERROR)' $$folder/$$name.build.log; echo; } >> $$summary; \
			status=1; \
			continue; \
		fi; \
		grep '^fault:' $$folder/$$name.build.log | sed "s/^fault:/$$name fault:/" >> $$summary; \
		$(call spare_case,$$name,$$folder/$$name.def,$(3),$$items); \
	done
endef

check-spares-faults: $(call check_input,CHECK_DEF) $(call check_input,CHECK_ECO_DEF)
	@mkdir -p $(CHECKS_DIR)/spares_faults
	@rm -f $(CHECKS_DIR)/spares_faults/* $(CHECKS_DIR)/spares_faults.rpt
	@status=0; \
	summary=$(CHECKS_DIR)/spares_faults.rpt; \
	folder=$(CHECKS_DIR)/spares_faults; \
	$(call spare_layout_faults,$(SPARE_FAULTS),$(CHECK_DEF),$(CHECK_SPARES_USED)); \
	$(call spare_layout_faults,$(SPARE_ECO_FAULTS),$(CHECK_ECO_DEF),$(CHECK_ECO_USED)); \
	grep -v '^#' $(CHECK_ECO_USED) | grep -vx '$(SPARE_OMITTED_CELL)' > $$folder/omitted.used; \
	{ cat $(CHECK_ECO_USED); echo $(SPARE_STALE_CELL); } > $$folder/stale.used; \
	{ cat $(CHECK_ECO_USED); printf '%s\n' $(SPARE_FOREIGN_CELLS); } > $$folder/foreign.used; \
	for fault in $(SPARE_LIST_FAULTS); do \
		name=$${fault%%:*}; items=$${fault##*:}; list=$$folder/$$name.used; \
		case $$name in \
			unlisted) list=;; \
			listed) list=$(CHECK_ECO_USED);; \
			omitted) grep -qx '$(SPARE_OMITTED_CELL)' $(CHECK_ECO_USED) || list=;; \
			stale) grep -qx '$(SPARE_STALE_CELL)' $(CHECK_ECO_USED) && list=;; \
		esac; \
		if [ $$name != unlisted ] && [ -z "$$list" ]; then \
			{ echo "$$name case: no list built from $(CHECK_ECO_USED)"; echo; } >> $$summary; \
			status=1; \
			continue; \
		fi; \
		echo "$$name case: the changed layout $(CHECK_ECO_DEF) with $${list:-no list}" >> $$summary; \
		$(call spare_case,$$name,$(CHECK_ECO_DEF),$$list,$$items); \
	done; \
	if [ $$status = 0 ]; then echo "SPARES FAULTS PASS: the check gave the required result in every case" >> $$summary; \
	else echo "SPARES FAULTS FAIL: a case was not built or gave another result" >> $$summary; fi; \
	cat $$summary; \
	exit $$status

# endpoints of each timing exception on the final layout, at the slow corner in functional mode
excepted-endpoints: $(call check_input,CHECK_DEF)
	@mkdir -p $(CHECKS_DIR)
	checks/excepted_endpoints.tcl $(dir $(CHECK_DEF)) $(CHECKS_DIR)/excepted_endpoints.txt > $(CHECKS_DIR)/excepted_endpoints.log 2>&1 \
		|| { tail -n 5 $(CHECKS_DIR)/excepted_endpoints.log; exit 1; }
	@grep -E '^# [0-9]+ excepted endpoints' $(CHECKS_DIR)/excepted_endpoints.txt

# Every check runs, also after one has failed, and the summary names those that failed.
OWN_CHECKS = check-outline check-clock-tree check-gray check-reset-x check-scan-shift check-spares

own-checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -z "$$failed" ]; then \
		echo "OWN CHECKS PASS" | tee $(CHECKS_DIR)/own_checks.txt; \
	else \
		echo "OWN CHECKS FAIL:$$failed" | tee $(CHECKS_DIR)/own_checks.txt; \
		exit 1; \
	fi

# every scan enable pin of the final netlist on scan_en through buffers and an even count of inverters
check-scan-enable: $(call check_input,CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@python3 checks/scan_enable.py check $(CHECK_NETLIST) > $(CHECKS_DIR)/scan_enable.rpt; \
	status=$$?; cat $(CHECKS_DIR)/scan_enable.rpt; exit $$status

# power of a sign-off run by kind, class and unit, from its power check's table and netlist
POWER_RUN ?= $(BUILD)/signoff/full

power-breakdown:
	@mkdir -p $(CHECKS_DIR)
	@python3 checks/power_breakdown.py $(POWER_RUN) > $(CHECKS_DIR)/power_breakdown.txt; \
	status=$$?; \
	cat $(CHECKS_DIR)/power_breakdown.txt; \
	echo "report in $(CHECKS_DIR)/power_breakdown.txt"; \
	exit $$status
