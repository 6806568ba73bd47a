# steady-operation power of a layout, an estimate scaled from its sign-off run

include tools/power_steady.mk

STEADY_RUN ?= $(BUILD)/signoff/full
STEADY_LAYOUT ?= $(BUILD)/final
STEADY_DIR ?= $(BUILD)/checks/power_steady
# the gate of the active taps of one filter group, which pulses once a swap
STEADY_SWAP_GATE ?= g_fir[0].u_fir_group.g_active[0].u_active_gate.u_gate
# the bench of the layout's release, release 1.3's by default
STEADY_DESIGN ?= eco/release_1_3_design.json
STEADY_BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(STEADY_DESIGN)"))["bench"]["top"])')
STEADY_PROBE = checks/power_steady_probe.sv
STEADY_LIST = $(STEADY_DIR)/simulation.f
STEADY_POWER_EXE ?= openroad
STEADY_POWER_CMD = $(STEADY_POWER_EXE) -exit -no_splash -no_init -threads 2 checks/power_steady.tcl

.PHONY: power-steady
power-steady:
	@test -n "$(strip $(CHECK_MODELS))" || { echo "$@: no simulation models, CHECK_MODELS is empty" >&2; exit 1; }
	@mkdir -p $(STEADY_DIR)
	@python3 checks/power_steady.py --design $(STEADY_DESIGN) --run $(STEADY_RUN) --layout $(STEADY_LAYOUT) \
		--swap-gate '$(STEADY_SWAP_GATE)' --probe $(STEADY_PROBE) --out $(STEADY_DIR) --list $(STEADY_LIST) \
		--simulate "$(call STEADY_SIM_CMD,$(STEADY_BENCH_TOP),power_steady_probe,$(STEADY_LIST))" \
		--power "$(STEADY_POWER_CMD)" \
		--models $(CHECK_MODELS) > $(STEADY_DIR)/power_steady.txt; \
	status=$$?; \
	cat $(STEADY_DIR)/power_steady.txt; \
	echo "report in $(STEADY_DIR)/power_steady.txt"; \
	exit $$status
