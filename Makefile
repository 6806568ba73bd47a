SHELL = /bin/bash
DESIGN = blff
BUILD = build
THREADS ?= 8

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/flow.mk
-include tools/equivalence.mk
include ci.mk
-include checks/checks.mk
-include checks/mutant_proofs.mk
include views.mk
.DEFAULT_GOAL := all

SETTINGS = flow/settings.tcl
SDC = constraints/blff_func.sdc
RTL_SOURCES = $(sort $(wildcard rtl/*) $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("files", [])))' 2>/dev/null))

.PHONY: start eco eco-patch eco-list frozen-list frozen-check all signoff-full synth floorplan scan_swap pdn place_global scan_stitch place picture check_placed ci-flow clean FORCE \
	cts route_global route final gds picture_routed feed_points signoff signoff-quick release
.DELETE_ON_ERROR:

all: place picture gds picture_routed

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

# clock trees, global route, detailed route and the final database
$(BUILD)/cts/inputs.sha256: $(BUILD)/place/inputs.sha256 flow/cts.tcl $(SETTINGS) FORCE | $(BUILD)/place/$(DESIGN).odb
	$(hash_inputs)

$(BUILD)/route_global/inputs.sha256: $(BUILD)/cts/inputs.sha256 flow/route_global.tcl $(SETTINGS) FORCE | $(BUILD)/cts/$(DESIGN).odb
	$(hash_inputs)

$(BUILD)/route/inputs.sha256: $(BUILD)/route_global/inputs.sha256 flow/route.tcl $(SETTINGS) FORCE | $(BUILD)/route_global/$(DESIGN).odb
	$(hash_inputs)

$(BUILD)/final/inputs.sha256: $(BUILD)/route/inputs.sha256 flow/finish.tcl $(SETTINGS) FORCE | $(BUILD)/route/$(DESIGN).odb
	$(hash_inputs)

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha256
	$(call run_stage,final,$(PNR_CMD) flow/finish.tcl)

$(BUILD)/scan_stitch/$(DESIGN).v $(BUILD)/scan_stitch/$(DESIGN).def: $(BUILD)/scan_stitch/$(DESIGN).odb
$(BUILD)/place/$(DESIGN).def: $(BUILD)/place/$(DESIGN).odb
$(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).spef: $(BUILD)/final/$(DESIGN).odb

floorplan scan_swap pdn place_global scan_stitch place cts route_global route final: %: $(BUILD)/%/$(DESIGN).odb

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

# Release 1.0, the start of the ECO
# Release 1.0 is rebuilt in a folder of its own from the committed files, with the RTL change of
# eco/saturation_flags.patch taken back out. The files that its layout stages read must then equal
# those of release 1.0 in eco/release_1_0.sha256, and its final DEF must be the released one.
RELEASE_1_0 = 77cb95e
START = $(BUILD)/start
START_BUILD = $(START)/tree/build
START_DEF_MD5 = 7f92d55bc6c3cbc7d8fc098e96b8059b

$(START)/inputs.sha256: eco/saturation_flags.patch eco/release_1_0.sha256 $(RTL_SOURCES) design.json FORCE
	$(hash_inputs)

$(START_BUILD)/final/$(DESIGN).def $(START_BUILD)/final/$(DESIGN).odb &: $(START)/inputs.sha256
	@echo "start: release 1.0 from the committed files, log in $(START)/start.log"
	@rm -rf $(START)/tree && mkdir -p $(START)/tree
	@git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf - | tar -xf - -C $(START)/tree
	@cd $(START)/tree && patch -s -R -p1 < eco/saturation_flags.patch && sha256sum --quiet -c eco/release_1_0.sha256
	@start=$$(date +%s); \
	$(MAKE) -C $(START)/tree --no-print-directory final gds THREADS=$(THREADS) > $(START)/start.log 2>&1 \
		|| { tail -n 20 $(START)/start.log; echo "start: failed"; exit 1; }; \
	echo "start $$(( $$(date +%s) - start )) s"
	@echo "$(START_DEF_MD5)  $(START_BUILD)/final/$(DESIGN).def" | md5sum --quiet -c \
		|| { echo "start: the DEF is not that of release 1.0"; exit 1; }
	@echo "start: DEF of release 1.0, MD5 $(START_DEF_MD5)"

start: $(START_BUILD)/final/$(DESIGN).def

# The patch and the list are written from the history, which a clone without it cannot do.
eco-patch:
	git diff $(RELEASE_1_0) -- rtl design.json > eco/saturation_flags.patch

START_LISTED = rtl design.json constraints tools/synth.tcl tools/design.tcl tools/flow.mk flow/gds.py \
	$(foreach stage,settings floorplan scan_swap pdn place_global scan_stitch place cts route_global route finish,flow/$(stage).tcl)
eco-list:
	rm -rf $(START)/listed && mkdir -p $(START)/listed
	git archive $(RELEASE_1_0) $(START_LISTED) | tar -xf - -C $(START)/listed
	cd $(START)/listed && find . -type f | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum > $(CURDIR)/eco/release_1_0.sha256

# ECO stages on the release 1.0 layout
# Each stage saves its database in $(ECO)/STAGE. The edit places the change, splices the new flops
# into the scan chains and writes the chain list, the route stage routes, repairs hold and antennas
# and times the change, and the finish writes the DEF, netlist and parasitics.
ECO = $(BUILD)/eco
ECO_CHANGE = eco/saturation_flags.tcl
# Hold is repaired where it fails. A margin just under zero keeps the router's repair from padding
# start paths that meet hold narrowly.
ECO_HOLD_MARGIN = -0.001
ECO_ENV = ECO_RESULTS=$(ECO) ECO_START_DB=$(START_BUILD)/final/$(DESIGN).odb ECO_CHANGE=$(ECO_CHANGE) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

$(ECO)/edit/inputs.sha256: $(START_BUILD)/final/$(DESIGN).def flow/eco_edit.tcl flow/eco_lib.tcl $(ECO_CHANGE) \
		$(SETTINGS) $(SDC) constraints/blff_shift.sdc tools/flow.mk FORCE
	$(hash_inputs)

$(ECO)/route/inputs.sha256: $(ECO)/edit/inputs.sha256 flow/eco_route.tcl flow/eco_lib.tcl FORCE | $(ECO)/edit/$(DESIGN).odb
	$(hash_inputs)

$(ECO)/final/inputs.sha256: $(ECO)/route/inputs.sha256 flow/eco_final.tcl FORCE | $(ECO)/route/$(DESIGN).odb
	$(hash_inputs)

$(ECO)/%/$(DESIGN).odb: $(ECO)/%/inputs.sha256
	@echo "eco $*: running, log in $(ECO)/$*/$*.log"
	@start=$$(date +%s); \
	$(ECO_ENV) $(PNR_CMD) flow/eco_$*.tcl > $(ECO)/$*/$*.log 2>&1 \
		|| { tail -n 20 $(ECO)/$*/$*.log; echo "eco $*: failed"; exit 1; }; \
	echo "eco $* $$(( $$(date +%s) - start )) s" | tee $(ECO)/$*/elapsed.txt

$(ECO)/edit/$(DESIGN).chains.txt: $(ECO)/edit/$(DESIGN).odb
$(ECO)/final/$(DESIGN).def $(ECO)/final/$(DESIGN).v $(ECO)/final/$(DESIGN).spef: $(ECO)/final/$(DESIGN).odb

$(ECO)/gds/inputs.sha256: $(ECO)/final/inputs.sha256 flow/gds.py FORCE | $(ECO)/final/$(DESIGN).odb
	$(hash_inputs)

$(ECO)/final/$(DESIGN).gds: $(ECO)/gds/inputs.sha256
	@echo "eco gds: running, log in $(ECO)/gds/gds.log"
	@$(GDS_CMD) -rd def_file=$(ECO)/final/$(DESIGN).def -rd gds_file=$@ \
		-rd inputs=$(ECO)/final/$(DESIGN).stream.txt > $(ECO)/gds/gds.log 2>&1 \
		|| { tail -n 20 $(ECO)/gds/gds.log; echo "eco gds: failed"; exit 1; }

$(ECO)/picture/inputs.sha256: $(ECO)/final/inputs.sha256 flow/picture_eco.py FORCE | $(ECO)/final/$(DESIGN).odb
	$(hash_inputs)

$(ECO)/final/$(DESIGN)_eco.png: $(ECO)/picture/inputs.sha256
	@klayout -zz -r flow/picture_eco.py -rd def_file=$(ECO)/final/$(DESIGN).def -rd png=$@ \
		-rd inputs=$(ECO)/final/$(DESIGN).stream.txt -rd marks=$(ECO)/edit/$(DESIGN).eco.txt > $(ECO)/picture/picture.log 2>&1 \
		|| { tail -n 20 $(ECO)/picture/picture.log; echo "eco picture: failed"; exit 1; }

eco: $(ECO)/final/$(DESIGN).gds $(ECO)/final/$(DESIGN)_eco.png

# The [frozen] table of sign-off names the cells that the ECO added and the filler that it removed.
# It is committed, and must be what the ECO stages list.
FROZEN_LIST = python3 flow/frozen_list.py $(ECO)/edit/$(DESIGN).eco.txt $(ECO)/route/$(DESIGN).eco.txt
frozen-list: $(ECO)/route/$(DESIGN).odb
	$(FROZEN_LIST) signoff/blff.frozen.toml

frozen-check: $(ECO)/route/$(DESIGN).odb
	@$(FROZEN_LIST) $(ECO)/frozen.toml
	@cmp -s $(ECO)/frozen.toml signoff/blff.frozen.toml \
		|| { diff $(ECO)/frozen.toml signoff/blff.frozen.toml | head; echo "frozen-check: signoff/blff.frozen.toml is not what the ECO lists"; exit 1; }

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
# The project's own checks and the power breakdown follow on the same layout, also when sign-off
# has failed.
signoff: synth eco frozen-check
	@$(MAKE) --no-print-directory signoff-full; status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	exit $$status

signoff-full:
	$(call run_signoff,full,$(SIGNOFF_ARGS))

# A release is the full sign-off with the release bars, the own checks and the views with their
# checks, from a clean checkout.
release:
	@status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS="--release $(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

signoff-quick: synth eco frozen-check
	$(call run_signoff,quick,--only slack$(COMMA)electrical)

COMMA = ,

# floorplan and scan targets on the scan-stitched design, or on CHECK_DB
CHECK_DB ?= $(BUILD)/scan_stitch/$(DESIGN).odb
check_placed: $(if $(filter command line,$(origin CHECK_DB)),,$(CHECK_DB))
	@mkdir -p $(BUILD)/check
	CHECK_DB=$(CHECK_DB) $(PNR_CMD) flow/check_placed.tcl 2>&1 | tee $(BUILD)/check/check_placed.log; exit $${PIPESTATUS[0]}

ci-flow: scan_stitch check_placed

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan_swap $(BUILD)/pdn $(BUILD)/place_global \
		$(BUILD)/scan_stitch $(BUILD)/place $(BUILD)/picture $(BUILD)/check $(BUILD)/cts \
		$(BUILD)/route_global $(BUILD)/route $(BUILD)/final $(BUILD)/gds $(BUILD)/picture_routed $(BUILD)/views $(BUILD)/views_work \
		$(BUILD)/start $(BUILD)/eco
