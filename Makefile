SHELL = /bin/bash
DESIGN = blff
BUILD = build
THREADS ?= 8

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/flow.mk
-include tools/eqcheck.mk
include ci.mk
-include checks/checks.mk
.DEFAULT_GOAL := all

SETTINGS = flow/settings.tcl
SDC = constraints/blff_func.sdc
RTL_SOURCES = $(sort $(wildcard rtl/*) $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("files", [])))' 2>/dev/null))

.PHONY: all synth floorplan scan_swap pdn place_global scan_stitch place picture check_placed ci-flow clean FORCE
.DELETE_ON_ERROR:

all: place picture

# Each stage keeps a hash of its inputs in inputs.sha256, rewritten only when the hash changes, so
# a stage reruns when the content of its inputs changes and not when their dates do. A later stage
# hashes the stamp of the stage before it.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@echo "$(1): running, log in $(BUILD)/$(1)/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -n 20 $(BUILD)/$(1)/$(1).log; echo "$(1): failed"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$(1)/elapsed.txt
endef

# synthesis
$(BUILD)/synth/inputs.sha256: $(RTL_SOURCES) $(wildcard design.json) $(SYNTH_SCRIPTS) $(SDC) tools/flow.mk FORCE
	$(hash_inputs)

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	$(call run_stage,synth,$(SYNTH_CMD))

synth: $(BUILD)/synth/$(DESIGN).v

# floorplan, scan swap, power grid, global placement, scan stitching, placement
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl $(SETTINGS) $(SDC) tools/flow.mk FORCE
	$(hash_inputs)

$(BUILD)/scan_swap/inputs.sha256: $(BUILD)/floorplan/inputs.sha256 flow/scan_swap.tcl $(SETTINGS) FORCE | $(BUILD)/floorplan/$(DESIGN).odb
	$(hash_inputs)

$(BUILD)/pdn/inputs.sha256: $(BUILD)/scan_swap/inputs.sha256 flow/pdn.tcl $(SETTINGS) FORCE | $(BUILD)/scan_swap/$(DESIGN).odb
	$(hash_inputs)

$(BUILD)/place_global/inputs.sha256: $(BUILD)/pdn/inputs.sha256 flow/place_global.tcl $(SETTINGS) FORCE | $(BUILD)/pdn/$(DESIGN).odb
	$(hash_inputs)

$(BUILD)/scan_stitch/inputs.sha256: $(BUILD)/place_global/inputs.sha256 flow/scan_stitch.tcl $(SETTINGS) FORCE | $(BUILD)/place_global/$(DESIGN).odb
	$(hash_inputs)

$(BUILD)/place/inputs.sha256: $(BUILD)/scan_stitch/inputs.sha256 flow/place.tcl $(SETTINGS) FORCE | $(BUILD)/scan_stitch/$(DESIGN).odb
	$(hash_inputs)

$(BUILD)/%/$(DESIGN).odb: $(BUILD)/%/inputs.sha256
	$(call run_stage,$*,$(PNR_CMD) flow/$*.tcl)

$(BUILD)/scan_stitch/$(DESIGN).v $(BUILD)/scan_stitch/$(DESIGN).def: $(BUILD)/scan_stitch/$(DESIGN).odb
$(BUILD)/place/$(DESIGN).def: $(BUILD)/place/$(DESIGN).odb

floorplan scan_swap pdn place_global scan_stitch place: %: $(BUILD)/%/$(DESIGN).odb

# picture of the placed design
$(BUILD)/picture/inputs.sha256: $(BUILD)/place/inputs.sha256 flow/picture.tcl $(SETTINGS) FORCE | $(BUILD)/place/$(DESIGN).odb
	$(hash_inputs)

$(BUILD)/place/$(DESIGN)_placed.png: $(BUILD)/picture/inputs.sha256
	$(call run_stage,picture,$(IMAGE_CMD) flow/picture.tcl)

picture: $(BUILD)/place/$(DESIGN)_placed.png

# floorplan and scan targets on the scan-stitched design, or on CHECK_DB
CHECK_DB ?= $(BUILD)/scan_stitch/$(DESIGN).odb
check_placed: $(if $(filter command line,$(origin CHECK_DB)),,$(CHECK_DB))
	@mkdir -p $(BUILD)/check
	CHECK_DB=$(CHECK_DB) $(PNR_CMD) flow/check_placed.tcl 2>&1 | tee $(BUILD)/check/check_placed.log; exit $${PIPESTATUS[0]}

ci-flow: scan_stitch check_placed

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan_swap $(BUILD)/pdn $(BUILD)/place_global \
		$(BUILD)/scan_stitch $(BUILD)/place $(BUILD)/picture $(BUILD)/check
