# release 2.0: release 1.4's function on a die of at most 1,759,000 um2

COMPACT = $(BUILD)/compact
COMPACT_SETTINGS = flow/compact/settings.tcl flow/compact/run.tcl $(SETTINGS)
COMPACT_STAGES = floorplan scan_swap pdn place_global scan_stitch place spares cts route_global route final
COMPACT_CONFIG = signoff/blff_compact.toml

export THREADS

.PHONY: compact-synth $(addprefix compact-,$(COMPACT_STAGES)) compact-gds compact-picture compact-picture-routed

# synthesis of the head's RTL
$(COMPACT)/synth/inputs.sha256: $(RTL_SOURCES) design.json $(SYNTH_SCRIPTS) $(SDC) tools/compact.mk FORCE
	$(hash_inputs)

$(COMPACT)/synth/$(DESIGN).v: $(COMPACT)/synth/inputs.sha256
	@echo "compact synth: running, log in $(@D)/synth.log"
	@start=$$(date +%s); \
	$(COMPACT_SYNTH_CMD) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; echo "compact synth: failed"; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee $(@D)/elapsed.txt

compact-synth: $(COMPACT)/synth/$(DESIGN).v

# Each stage hashes the stamp of the stage before it, its own script or release 1.3's of the same
# name, and the settings.
$(COMPACT)/floorplan/inputs.sha256: $(COMPACT)/synth/$(DESIGN).v flow/compact/floorplan.tcl $(COMPACT_SETTINGS) $(SDC) FORCE
	$(hash_inputs)
$(COMPACT)/scan_swap/inputs.sha256: $(COMPACT)/floorplan/inputs.sha256 $(wildcard flow/scan_swap.tcl flow/compact/scan_swap.tcl) $(COMPACT_SETTINGS) FORCE | $(COMPACT)/floorplan/$(DESIGN).odb
	$(hash_inputs)
$(COMPACT)/pdn/inputs.sha256: $(COMPACT)/scan_swap/inputs.sha256 $(wildcard flow/pdn.tcl flow/compact/pdn.tcl) $(COMPACT_SETTINGS) FORCE | $(COMPACT)/scan_swap/$(DESIGN).odb
	$(hash_inputs)
$(COMPACT)/place_global/inputs.sha256: $(COMPACT)/pdn/inputs.sha256 $(wildcard flow/place_global.tcl flow/compact/place_global.tcl) $(COMPACT_SETTINGS) FORCE | $(COMPACT)/pdn/$(DESIGN).odb
	$(hash_inputs)
$(COMPACT)/scan_stitch/inputs.sha256: $(COMPACT)/place_global/inputs.sha256 $(wildcard flow/scan_stitch.tcl flow/compact/scan_stitch.tcl) $(COMPACT_SETTINGS) FORCE | $(COMPACT)/place_global/$(DESIGN).odb
	$(hash_inputs)
$(COMPACT)/place/inputs.sha256: $(COMPACT)/scan_stitch/inputs.sha256 $(wildcard flow/place.tcl flow/compact/place.tcl) $(COMPACT_SETTINGS) FORCE | $(COMPACT)/scan_stitch/$(DESIGN).odb
	$(hash_inputs)
$(COMPACT)/spares/inputs.sha256: $(COMPACT)/place/inputs.sha256 $(wildcard flow/spares.tcl flow/compact/spares.tcl) $(COMPACT_SETTINGS) FORCE | $(COMPACT)/place/$(DESIGN).odb
	$(hash_inputs)
$(COMPACT)/cts/inputs.sha256: $(COMPACT)/spares/inputs.sha256 $(wildcard flow/cts.tcl flow/compact/cts.tcl) $(COMPACT_SETTINGS) FORCE | $(COMPACT)/spares/$(DESIGN).odb
	$(hash_inputs)
$(COMPACT)/route_global/inputs.sha256: $(COMPACT)/cts/inputs.sha256 $(wildcard flow/route_global.tcl flow/compact/route_global.tcl) $(COMPACT_SETTINGS) FORCE | $(COMPACT)/cts/$(DESIGN).odb
	$(hash_inputs)
$(COMPACT)/route/inputs.sha256: $(COMPACT)/route_global/inputs.sha256 $(wildcard flow/route.tcl flow/compact/route.tcl) $(COMPACT_SETTINGS) FORCE | $(COMPACT)/route_global/$(DESIGN).odb
	$(hash_inputs)
$(COMPACT)/final/inputs.sha256: $(COMPACT)/route/inputs.sha256 $(wildcard flow/finish.tcl flow/decap.tcl flow/decap_report.tcl flow/compact/finish.tcl) $(COMPACT_SETTINGS) FORCE | $(COMPACT)/route/$(DESIGN).odb
	$(hash_inputs)

$(COMPACT)/final/$(DESIGN).odb: $(COMPACT)/final/inputs.sha256
	$(call compact_stage,final,finish)

$(COMPACT)/%/$(DESIGN).odb: $(COMPACT)/%/inputs.sha256
	$(call compact_stage,$*,$*)

define compact_stage
	@echo "compact $(1): running, log in $(COMPACT)/$(1)/$(1).log"
	@start=$$(date +%s); \
	$(COMPACT_PNR_CMD) flow/$(2).tcl > $(COMPACT)/$(1)/$(1).log 2>&1 || { tail -n 20 $(COMPACT)/$(1)/$(1).log; echo "compact $(1): failed"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(COMPACT)/$(1)/elapsed.txt
endef

$(COMPACT)/scan_stitch/$(DESIGN).v $(COMPACT)/scan_stitch/$(DESIGN).def: $(COMPACT)/scan_stitch/$(DESIGN).odb
$(COMPACT)/place/$(DESIGN).def: $(COMPACT)/place/$(DESIGN).odb
$(COMPACT)/final/$(DESIGN).def $(COMPACT)/final/$(DESIGN).v $(COMPACT)/final/$(DESIGN).spef $(COMPACT)/final/$(DESIGN).stream.txt: $(COMPACT)/final/$(DESIGN).odb

$(addprefix compact-,$(COMPACT_STAGES)): compact-%: $(COMPACT)/%/$(DESIGN).odb

# GDS, merged with the cell and memory layouts
$(COMPACT)/final/$(DESIGN).gds: $(COMPACT)/final/$(DESIGN).def $(COMPACT)/final/$(DESIGN).stream.txt flow/gds.py
	@echo "compact gds: running, log in $(@D)/gds.log"
	@$(GDS_CMD) -rd def_file=$< -rd gds_file=$@ -rd inputs=$(@D)/$(DESIGN).stream.txt > $(@D)/gds.log 2>&1 \
		|| { tail -n 20 $(@D)/gds.log; echo "compact gds: failed"; exit 1; }

compact-gds: $(COMPACT)/final/$(DESIGN).gds

# pictures of the placed and the routed layout
$(COMPACT)/place/$(DESIGN)_placed.png: $(COMPACT)/place/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ $(IMAGE_CMD) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -n 20 $(@D)/picture.log; exit 1; }

$(COMPACT)/final/$(DESIGN)_routed.png: $(COMPACT)/final/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ $(IMAGE_CMD) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -n 20 $(@D)/picture.log; exit 1; }

compact-picture: $(COMPACT)/place/$(DESIGN)_placed.png
compact-picture-routed: $(COMPACT)/final/$(DESIGN)_routed.png

# Supply feed points for the drop analysis, from the final layout, committed because sign-off
# reads them in every run.
compact-feed-points: $(COMPACT)/final/$(DESIGN).odb
	$(COMPACT_PNR_CMD) flow/feed_points.tcl > $(COMPACT)/final/feed_points.log 2>&1 || { tail -n 20 $(COMPACT)/final/feed_points.log; exit 1; }
	@grep '^feed_points' $(COMPACT)/final/feed_points.log

# floorplan and scan targets of release 2.0 on its scan-stitched design, or on COMPACT_CHECK_DB
COMPACT_CHECK_DB ?= $(COMPACT)/scan_stitch/$(DESIGN).odb

.PHONY: compact-check-placed compact-check-placed-fault compact-early compact-equivalence

compact-check-placed: $(if $(filter command line,$(origin COMPACT_CHECK_DB)),,$(COMPACT_CHECK_DB))
	@mkdir -p $(COMPACT)/check
	CHECK_DB=$(COMPACT_CHECK_DB) $(COMPACT_PNR_CMD) flow/check_placed.tcl 2>&1 | tee $(COMPACT)/check/check_placed.log; \
		exit $${PIPESTATUS[0]}

# The check must fail on release 1.3's scan-stitched design, whose outline, rows of three memories
# and east pins are not release 2.0's, in exactly these items.
COMPACT_CHECK_FAULT_ITEMS = core.size core.release_2_0 die.area floorplan.corridor row.order row.corridor column.order column.bands pins.sides

compact-check-placed-fault: $(BUILD)/scan_stitch/$(DESIGN).odb
	@mkdir -p $(COMPACT)/check
	@CHECK_DB=$< $(COMPACT_PNR_CMD) flow/check_placed.tcl > $(COMPACT)/check/check_placed_fault.log 2>&1; \
	failed=$$(grep -oE '^FAIL  [^ ]+' $(COMPACT)/check/check_placed_fault.log | cut -c7- | grep -v '^macro\.' | sort -u | paste -sd ' '); \
	expected=$$(printf '%s\n' $(COMPACT_CHECK_FAULT_ITEMS) | sort -u | paste -sd ' '); \
	echo "release 1.3's design fails: $${failed:-nothing}"; \
	if [ "$$failed" = "$$expected" ]; then echo "CHECK PLACED FAULT PASS: the check failed in the items expected"; \
	else echo "CHECK PLACED FAULT FAIL: expected $$expected"; exit 1; fi

compact-early: $(COMPACT)/scan_stitch/$(DESIGN).def
	signoff run $(COMPACT_CONFIG) --early $< --out $(BUILD)/signoff/compact_early

compact-equivalence: $(COMPACT)/scan_stitch/$(DESIGN).v
	$(MAKE) --no-print-directory equivalence EQCHECK_NETLIST=$< EQCHECK_STAGES=$(COMPACT)/synth/stages \
		EQCHECK_SOURCES=$(CURDIR) EQCHECK_DIR=compact_eqcheck

# hand-off views
# Release 2.0's views are checked as release 1.3's are, but its outline and pin positions are new,
# so the pin order is compared by side and order, and the model arcs against release 1.4's are
# reported.
COMPACT_VIEW_VARS = VIEW_RESULTS=$(COMPACT) PNR_CMD=$(COMPACT_PNR_CMD)

.PHONY: compact-views
compact-views: $(COMPACT)/final/$(DESIGN).gds
	@$(MAKE) --no-print-directory $(COMPACT_VIEW_VARS) $(subst $(BUILD)/,$(COMPACT)/,$(VIEW_FILES)) $(COMPACT)/final/$(DESIGN).def
	@mkdir -p $(COMPACT)/views/log
	@status=0; \
	tclsh flow/check_views.tcl $(DESIGN) $(COMPACT)/views $(COMPACT)/final/$(DESIGN).def > $(COMPACT)/views/log/check_views.rpt || status=1; \
	cat $(COMPACT)/views/log/check_views.rpt; \
	python3 flow/spef_corners.py check $(COMPACT)/views_work/$(DESIGN)_nominal.spef \
		$(foreach corner,$(VIEW_CORNERS),$(COMPACT)/views/$(DESIGN)_$(corner).spef $(VIEW_SCALE_$(corner))) \
		> $(COMPACT)/views/log/check_spef.rpt || status=1; \
	cat $(COMPACT)/views/log/check_spef.rpt; \
	$(MAKE) --no-print-directory $(COMPACT_VIEW_VARS) models model-changes || status=1; \
	$(MAKE) --no-print-directory check-pin-order PIN_ORDER_NEW=$(COMPACT)/views/$(DESIGN)_pins.txt || status=1; \
	exit $$status

# sign-off, own checks and power breakdown
.PHONY: compact-signoff-full compact-checks compact-faults

compact-signoff-full: SIGNOFF_CONFIG = $(COMPACT_CONFIG)
compact-signoff-full:
	$(call run_signoff,compact,$(SIGNOFF_ARGS))

COMPACT_CHECK_VARS = PNR_CMD=$(COMPACT_PNR_CMD) TIMING_CMD=$(COMPACT_PNR_CMD) CHECKS_DIR=$(COMPACT)/checks \
	CHECK_DEF=$(COMPACT)/final/$(DESIGN).def CHECK_NETLIST=$(COMPACT)/final/$(DESIGN).v \
	CHECK_FLOORPLAN_DB=$(COMPACT)/floorplan/$(DESIGN).odb CHECK_CHAINS=$(COMPACT)/spares/$(DESIGN).chains.txt \
	CHECK_SPEF_DIRS="$(BUILD)/signoff/compact/parasitics"

compact-checks: $(COMPACT)/final/$(DESIGN).odb $(COMPACT)/floorplan/$(DESIGN).odb
	@$(MAKE) --no-print-directory own-checks $(COMPACT_CHECK_VARS)

# The checks written for release 2.0, each on a bad input that it must fail: the floorplan check on
# release 1.3's design and the pin order check on two swapped pins.
compact-faults: $(COMPACT)/views/$(DESIGN)_pins.txt
	@status=0; \
	$(MAKE) --no-print-directory compact-check-placed-fault || status=1; \
	$(MAKE) --no-print-directory check-pin-order-fault PIN_ORDER_NEW=$< || status=1; \
	exit $$status
