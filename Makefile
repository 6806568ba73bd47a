SHELL = /bin/bash
DESIGN = blff
BUILD = build
THREADS ?= 8
PYTHON_EXE ?= python3

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

SETTINGS = flow/settings.tcl
SDC = constraints/blff_func.sdc
RTL_SOURCES = $(sort $(wildcard rtl/*) $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("files", [])))' 2>/dev/null))

# release 1.3's sources, a copy of the head's with the patches of eco/ taken back out
RELEASE_1_3_SOURCES = $(BUILD)/release_1_3_src

include tools/flow.mk
include tools/eco.mk
-include tools/equivalence.mk
include ci.mk
-include checks/checks.mk
-include checks/masks.mk
-include checks/mutant_proofs.mk
-include checks/taps32_mutant_proofs.mk
-include checks/power_steady.mk
-include $(wildcard tools/compare/*.mk checks/unit/*.mk)
-include checks/pins.mk
-include checks/grade_cases.mk
-include checks/taps32_cases.mk
-include checks/em.mk
-include checks/fill.mk
include views.mk
include eco.mk
include tools/compact.mk
include compact.mk
include tools/fast.mk
include fast.mk
include tools/taps32.mk
include taps32.mk
include fill.mk
.DEFAULT_GOAL := all

.PHONY: all signoff-full synth floorplan scan_swap pdn place_global scan_stitch place picture check_placed ci-flow clean FORCE \
	spares cts route_global route final gds picture_routed picture_cover feed_points signoff signoff-quick release \
	signoff-3.3 release-checksums
.DELETE_ON_ERROR:

all: taps32-final taps32-gds taps32-fill taps32-picture taps32-picture-routed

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

# Release 1.3's copy of the RTL, testbench, cases, model and constraints. The head holds release
# 1.4's files, so the patches are reversed in the copy, last patch first. sources.sha256 lists the
# copy's files with their hashes.
RELEASE_1_3_COPIED = rtl tb tests model design.json constraints
RELEASE_1_3_RTL = $(addprefix $(RELEASE_1_3_SOURCES)/,$(RTL_SOURCES) design.json $(SDC))

$(RELEASE_1_3_SOURCES)/inputs.sha256: $(ECO_PATCHES) $(RTL_SOURCES) design.json \
		$(shell find tb tests model constraints -type f -not -path '*/__pycache__/*') FORCE
	$(hash_inputs)

$(RELEASE_1_3_SOURCES)/sources.sha256: $(RELEASE_1_3_SOURCES)/inputs.sha256
	@rm -rf $(addprefix $(@D)/,$(RELEASE_1_3_COPIED))
	@cp -r $(RELEASE_1_3_COPIED) $(@D)/
	@find $(@D) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $$(printf '%s\n' $(ECO_PATCHES) | tac); do \
		patch -R -p1 -s -d $(@D) --no-backup-if-mismatch < $$patch || { echo "release 1.3: $$patch does not come out"; exit 1; }; \
	done
	@find $(@D) -name '*.orig' -o -name '*.rej' | grep . && { echo "release 1.3: patch left rejects"; exit 1; } || true
	@cd $(@D) && find $(RELEASE_1_3_COPIED) -type f | LC_ALL=C sort | xargs sha256sum > $(@F)
	@echo "release 1.3: $(words $(ECO_PATCHES)) patches taken out in $(@D)"

$(RELEASE_1_3_RTL): $(RELEASE_1_3_SOURCES)/sources.sha256

.PHONY: release-1.3-sources
release-1.3-sources: $(RELEASE_1_3_SOURCES)/sources.sha256

# the RTL of the own checks, in design.json's order
RELEASE_1_3_CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/release_1_3_design.json"))["files"]))')

# synthesis of release 1.3's copy, which reads the copy's design.json and constraints
$(BUILD)/synth/inputs.sha256: $(RELEASE_1_3_RTL) $(SYNTH_SCRIPTS) tools/flow.mk FORCE
	$(hash_inputs)

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	$(call run_stage,synth,$(RELEASE_1_3_SYNTH_CMD))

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

# spare cells, clock trees, global route, detailed route and the final database
$(BUILD)/spares/inputs.sha256: $(BUILD)/place/inputs.sha256 flow/spares.tcl $(SETTINGS) FORCE | $(BUILD)/place/$(DESIGN).odb
	$(hash_inputs)

$(BUILD)/cts/inputs.sha256: $(BUILD)/spares/inputs.sha256 flow/cts.tcl $(SETTINGS) FORCE | $(BUILD)/spares/$(DESIGN).odb
	$(hash_inputs)

$(BUILD)/route_global/inputs.sha256: $(BUILD)/cts/inputs.sha256 flow/route_global.tcl $(SETTINGS) FORCE | $(BUILD)/cts/$(DESIGN).odb
	$(hash_inputs)

$(BUILD)/route/inputs.sha256: $(BUILD)/route_global/inputs.sha256 flow/route.tcl $(SETTINGS) FORCE | $(BUILD)/route_global/$(DESIGN).odb
	$(hash_inputs)

$(BUILD)/final/inputs.sha256: $(BUILD)/route/inputs.sha256 flow/finish.tcl flow/decap.tcl flow/decap_report.tcl $(SETTINGS) FORCE | $(BUILD)/route/$(DESIGN).odb
	$(hash_inputs)

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha256
	$(call run_stage,final,$(PNR_CMD) flow/finish.tcl)

$(BUILD)/scan_stitch/$(DESIGN).v $(BUILD)/scan_stitch/$(DESIGN).def: $(BUILD)/scan_stitch/$(DESIGN).odb
$(BUILD)/place/$(DESIGN).def: $(BUILD)/place/$(DESIGN).odb
$(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).spef: $(BUILD)/final/$(DESIGN).odb

floorplan scan_swap pdn place_global scan_stitch place spares cts route_global route final: %: $(BUILD)/%/$(DESIGN).odb

# GDS, merged with the cell and memory layouts
GDS_CMD = klayout -zz -r flow/gds.py
$(BUILD)/gds/inputs.sha256: $(BUILD)/final/inputs.sha256 flow/gds.py FORCE | $(BUILD)/final/$(DESIGN).odb
	$(hash_inputs)

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/gds/inputs.sha256
	$(call run_stage,gds,$(GDS_CMD) -rd def_file=$(BUILD)/final/$(DESIGN).def -rd gds_file=$@ \
		-rd inputs=$(BUILD)/final/$(DESIGN).stream.txt)

gds: $(BUILD)/final/$(DESIGN).gds

# pictures of the placed and the routed design
$(BUILD)/picture/inputs.sha256: $(BUILD)/place/inputs.sha256 flow/picture.tcl $(SETTINGS) FORCE | $(BUILD)/place/$(DESIGN).odb
	$(hash_inputs)

$(BUILD)/place/$(DESIGN)_placed.png: $(BUILD)/picture/inputs.sha256
	$(call run_stage,picture,PICTURE_DEF=$(BUILD)/place/$(DESIGN).def PICTURE_FILE=$@ $(IMAGE_CMD) flow/picture.tcl)

picture: $(BUILD)/place/$(DESIGN)_placed.png

$(BUILD)/picture_routed/inputs.sha256: $(BUILD)/final/inputs.sha256 flow/picture.tcl $(SETTINGS) FORCE | $(BUILD)/final/$(DESIGN).odb
	$(hash_inputs)

$(BUILD)/final/$(DESIGN)_routed.png: $(BUILD)/picture_routed/inputs.sha256
	$(call run_stage,picture_routed,PICTURE_DEF=$(BUILD)/final/$(DESIGN).def PICTURE_FILE=$@ $(IMAGE_CMD) flow/picture.tcl)

picture_routed: $(BUILD)/final/$(DESIGN)_routed.png

# the spare groups and the decap cover of the final layout
$(BUILD)/final/$(DESIGN)_cover.png: $(BUILD)/final/$(DESIGN).def flow/picture_cover.py
	$(PYTHON_EXE) flow/picture_cover.py $< $@ $$(awk '$$1 == "lef_files" {$$1 = ""; print}' $(BUILD)/final/$(DESIGN).stream.txt)

picture_cover: $(BUILD)/final/$(DESIGN)_cover.png

# Supply feed points for the drop analysis, from the final layout. The file is committed because
# sign-off reads it in every run, also where no layout has been built.
feed_points: $(BUILD)/final/$(DESIGN).odb
	$(PNR_CMD) flow/feed_points.tcl > $(BUILD)/final/feed_points.log 2>&1 || { tail -n 20 $(BUILD)/final/feed_points.log; exit 1; }
	@grep '^feed_points' $(BUILD)/final/feed_points.log

# sign-off
# A whole run takes about an hour, so it reads no terminal, logs to a file and refuses to start
# beside another one. Start it with nohup make signoff &.
SIGNOFF_CONFIG = signoff/blff.toml
SIGNOFF_JOBS ?= 4
SIGNOFF_LOCK = $(BUILD)/signoff/run.lock

define run_signoff
	@mkdir -p $(BUILD)/signoff
	@echo "signoff $(1): running, log in $(BUILD)/signoff/$(1).log"
	@start=$$(date +%s); \
	flock -n -E 99 $(SIGNOFF_LOCK) sh -c 'exec signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/$(1) $(2) < /dev/null > $(BUILD)/signoff/$(1).log 2>&1'; status=$$?; \
	if [ $$status = 99 ]; then echo "signoff $(1): another run holds $(SIGNOFF_LOCK)"; exit 1; fi; \
	echo "signoff $(1) $$(( $$(date +%s) - start )) s: $$(tail -n 1 $(BUILD)/signoff/$(1).log)"; exit $$status
endef

# SIGNOFF_ARGS=--record renews runs/signoff.csv, which the record check compares with.
SIGNOFF_ARGS ?=

# Release 3.3 is the 32-tap derivative laid out from the head's RTL in release 1.4's die (taps32.mk),
# with the kit's fill in its GDS (fill.mk), signed off on signoff/blff_taps32.toml with the filled
# GDS, with the density run, the supply grid's currents at the fast corner, its own checks and power
# breakdown. Every part runs, also after one has failed.
signoff: signoff-3.3

signoff-3.3: taps32-synth taps32-final taps32-gds taps32-fill
	@$(MAKE) --no-print-directory taps32-signoff-full; status=$$?; \
	$(MAKE) --no-print-directory taps32-checks || status=1; \
	$(MAKE) --no-print-directory taps32-power-breakdown || status=1; \
	$(MAKE) --no-print-directory taps32-density-signoff || status=1; \
	$(MAKE) --no-print-directory taps32-em || status=1; \
	$(MAKE) --no-print-directory taps32-fill-report || status=1; \
	$(MAKE) --no-print-directory taps32-fill-timing || status=1; \
	exit $$status

# A release is the sign-off above with the release bars, the feed points, the views with the filled
# GDS and their checks, the new checks shown failing on bad inputs, and the DEF checksum of the
# released layout, from a clean checkout.
release:
	@status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS="--release $(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory taps32-feed-points || status=1; \
	$(MAKE) --no-print-directory taps32-views VIEW_GDS=$(FILL)/$(DESIGN).gds || status=1; \
	$(MAKE) --no-print-directory taps32-faults || status=1; \
	$(MAKE) --no-print-directory fill-check-faults || status=1; \
	$(MAKE) --no-print-directory em-check-fault || status=1; \
	$(MAKE) --no-print-directory release-checksums || status=1; \
	exit $$status

# Releases 3.2 to 1.3 carry RTL that the head has since mended, so the head no longer rebuilds
# their layouts. Release 3.2 is built by make release and make signoff in a clone of commit
# 539c8b3. The others are built in a clone of commit 44c9f4c: make release (3.1), make release-3.0,
# release-2.1, release-2.0, release-1.4 and release-1.3, and make signoff for all four lines
# together. Their flows, ECO scripts and patches stay in the tree.
RELEASE_3_2_TARGETS = signoff-3.2 release-3.2
EARLIER_RELEASE_TARGETS = signoff-3.1 signoff-3.0 release-3.0 signoff-2.1 release-2.1 signoff-2.0 release-2.0 \
	signoff-1.4 release-1.4 signoff-1.3 release-1.3

.PHONY: $(RELEASE_3_2_TARGETS) $(EARLIER_RELEASE_TARGETS)
$(RELEASE_3_2_TARGETS):
	@echo "$@: built at commit 539c8b3 by make release or make signoff, in a clone of it, since the head's RTL differs from that release's"; exit 1

$(EARLIER_RELEASE_TARGETS):
	@echo "$@: built at commit 44c9f4c, in a clone of it, since the head's RTL differs from that release's"; exit 1

RELEASE_CHECKSUMS ?= eco/release_3_3.md5

release-checksums:
	@cat $(RELEASE_CHECKSUMS) | sed 's| build/| $(BUILD)/|' | md5sum -c - \
		&& echo "CHECKSUMS PASS: $(RELEASE_CHECKSUMS)" || { echo "CHECKSUMS FAIL: $(RELEASE_CHECKSUMS)"; exit 1; }

# release 1.3's configuration, for a run by hand on its copy of the sources
signoff-full:
	$(call run_signoff,full,$(SIGNOFF_ARGS))

signoff-quick: synth final gds
	$(call run_signoff,quick,--only slack$(COMMA)electrical)

COMMA = ,

# floorplan and scan targets on the scan-stitched design, or on CHECK_DB
CHECK_DB ?= $(BUILD)/scan_stitch/$(DESIGN).odb
check_placed: $(if $(filter command line,$(origin CHECK_DB)),,$(CHECK_DB))
	@mkdir -p $(BUILD)/check
	CHECK_DB=$(CHECK_DB) $(PNR_CMD) flow/check_placed.tcl 2>&1 | tee $(BUILD)/check/check_placed.log; exit $${PIPESTATUS[0]}

# The flows of the 32-tap derivative, and of releases 2.1 and 2.0's floorplans at 24 taps, through
# global placement and scan stitching with their floorplan checks, each also shown failing on a bad
# design, and the memory reset check on the synthesized netlists at 24 and 32 taps.
ci-flow: compact-scan_stitch fast-scan_stitch taps32-scan_stitch
	$(MAKE) --no-print-directory compact-check-placed
	$(MAKE) --no-print-directory compact-check-placed-fault
	$(MAKE) --no-print-directory fast-check-placed
	$(MAKE) --no-print-directory fast-check-placed-fault
	$(MAKE) --no-print-directory taps32-check-placed
	$(MAKE) --no-print-directory taps32-check-placed-fault
	$(MAKE) --no-print-directory check-memory-resets
	$(MAKE) --no-print-directory check-memory-resets MEMORY_RESETS_NETLIST=$(TAPS32)/synth/$(DESIGN).v

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan_swap $(BUILD)/pdn $(BUILD)/place_global \
		$(BUILD)/scan_stitch $(BUILD)/place $(BUILD)/spares $(BUILD)/picture $(BUILD)/check $(BUILD)/cts \
		$(BUILD)/route_global $(BUILD)/route $(BUILD)/final $(BUILD)/gds $(BUILD)/picture_routed $(BUILD)/views $(BUILD)/views_work
