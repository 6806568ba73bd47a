# release 2.1: release 2.0 at a core clock of 6.65 ns, the 150 MHz speed grade

FAST = $(BUILD)/fast
FAST_SOURCES = $(BUILD)/fast_src
FAST_SETTINGS = flow/fast/settings.tcl flow/fast/run.tcl $(COMPACT_SETTINGS)
FAST_STAGES = floorplan scan_swap pdn place_global scan_stitch place spares cts route_global route final
FAST_CONFIG = signoff/blff_fast.toml
FAST_SDC = constraints/fast/blff_func.sdc constraints/blff_shift.sdc

.PHONY: fast-sources fast-synth $(addprefix fast-,$(FAST_STAGES)) fast-gds fast-picture fast-picture-routed

# Release 2.1's copy of the sources: the head's RTL, the grade's design description and its
# functional-mode constraints under the names that synthesis reads. sources.sha256 lists the copy.
$(FAST_SOURCES)/inputs.sha256: $(RTL_SOURCES) design_fast.json $(FAST_SDC) FORCE
	$(hash_inputs)

$(FAST_SOURCES)/sources.sha256: $(FAST_SOURCES)/inputs.sha256
	@rm -rf $(@D)/rtl $(@D)/constraints $(@D)/design.json
	@mkdir -p $(@D)/constraints
	@cp -r rtl $(@D)/
	@cp design_fast.json $(@D)/design.json
	@cp constraints/fast/blff_func.sdc $(@D)/constraints/blff_func.sdc
	@cd $(@D) && find rtl constraints design.json -type f | LC_ALL=C sort | xargs sha256sum > $(@F)
	@echo "release 2.1: sources copied to $(@D)"

fast-sources: $(FAST_SOURCES)/sources.sha256

# synthesis of the copy
$(FAST)/synth/inputs.sha256: $(FAST_SOURCES)/sources.sha256 $(SYNTH_SCRIPTS) tools/fast.mk FORCE
	$(hash_inputs)

$(FAST)/synth/$(DESIGN).v: $(FAST)/synth/inputs.sha256
	@echo "fast synth: running, log in $(@D)/synth.log"
	@start=$$(date +%s); \
	$(FAST_SYNTH_CMD) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; echo "fast synth: failed"; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee $(@D)/elapsed.txt

fast-synth: $(FAST)/synth/$(DESIGN).v

# Each stage hashes the stamp of the stage before it, the scripts that the redirect may take for it
# (release 2.1's, release 2.0's and release 1.3's of the same name, all that exist), the settings
# and the constraints. Release 2.1's scan swap script runs release 1.3's.
FAST_STAGE_PAIRS = floorplan:synth scan_swap:floorplan pdn:scan_swap place_global:pdn scan_stitch:place_global \
	place:scan_stitch spares:place cts:spares route_global:cts route:route_global final:route
fast_scripts = $(wildcard flow/$(1).tcl flow/compact/$(1).tcl flow/fast/$(1).tcl)
fast_script_of = $(if $(filter final,$(1)),finish,$(1))

define fast_stage_rule
$(FAST)/$(1)/inputs.sha256: $(if $(filter synth,$(2)),$(FAST)/synth/$(DESIGN).v,$(FAST)/$(2)/inputs.sha256) \
		$(call fast_scripts,$(call fast_script_of,$(1))) $(if $(filter final,$(1)),flow/decap.tcl flow/decap_report.tcl) \
		$(FAST_SETTINGS) $(FAST_SDC) FORCE $(if $(filter synth,$(2)),,| $(FAST)/$(2)/$(DESIGN).odb)
	$$(hash_inputs)

$(FAST)/$(1)/$(DESIGN).odb: $(FAST)/$(1)/inputs.sha256
	$$(call fast_stage,$(1),$(call fast_script_of,$(1)))
endef
$(foreach pair,$(FAST_STAGE_PAIRS),$(eval $(call fast_stage_rule,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

define fast_stage
	@echo "fast $(1): running, log in $(FAST)/$(1)/$(1).log"
	@start=$$(date +%s); \
	$(FAST_PNR_CMD) flow/$(2).tcl > $(FAST)/$(1)/$(1).log 2>&1 || { tail -n 20 $(FAST)/$(1)/$(1).log; echo "fast $(1): failed"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FAST)/$(1)/elapsed.txt
endef

$(FAST)/scan_stitch/$(DESIGN).v $(FAST)/scan_stitch/$(DESIGN).def: $(FAST)/scan_stitch/$(DESIGN).odb
$(FAST)/place/$(DESIGN).def: $(FAST)/place/$(DESIGN).odb
$(FAST)/final/$(DESIGN).def $(FAST)/final/$(DESIGN).v $(FAST)/final/$(DESIGN).spef $(FAST)/final/$(DESIGN).stream.txt: $(FAST)/final/$(DESIGN).odb

$(addprefix fast-,$(FAST_STAGES)): fast-%: $(FAST)/%/$(DESIGN).odb

# GDS, merged with the cell and memory layouts
$(FAST)/final/$(DESIGN).gds: $(FAST)/final/$(DESIGN).def $(FAST)/final/$(DESIGN).stream.txt flow/gds.py
	@echo "fast gds: running, log in $(@D)/gds.log"
	@$(GDS_CMD) -rd def_file=$< -rd gds_file=$@ -rd inputs=$(@D)/$(DESIGN).stream.txt > $(@D)/gds.log 2>&1 \
		|| { tail -n 20 $(@D)/gds.log; echo "fast gds: failed"; exit 1; }

fast-gds: $(FAST)/final/$(DESIGN).gds

# pictures of the placed and the routed layout
$(FAST)/place/$(DESIGN)_placed.png: $(FAST)/place/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ $(IMAGE_CMD) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -n 20 $(@D)/picture.log; exit 1; }

$(FAST)/final/$(DESIGN)_routed.png: $(FAST)/final/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ $(IMAGE_CMD) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -n 20 $(@D)/picture.log; exit 1; }

fast-picture: $(FAST)/place/$(DESIGN)_placed.png
fast-picture-routed: $(FAST)/final/$(DESIGN)_routed.png

# floorplan, scan and read region checks of release 2.1 on its scan-stitched design, or on
# FAST_CHECK_DB
FAST_CHECK_DB ?= $(FAST)/scan_stitch/$(DESIGN).odb

.PHONY: fast-check-placed fast-check-placed-fault fast-early fast-equivalence

fast-check-placed: $(if $(filter command line,$(origin FAST_CHECK_DB)),,$(FAST_CHECK_DB))
	@mkdir -p $(FAST)/check
	CHECK_DB=$(FAST_CHECK_DB) $(FAST_PNR_CMD) flow/check_placed.tcl 2>&1 | tee $(FAST)/check/check_placed.log; \
		exit $${PIPESTATUS[0]}

# The check must fail on release 2.0's scan-stitched design, whose outline, memories, pins and
# chains are release 2.1's but which has no read regions, in the read region items alone.
FAST_CHECK_FAULT_ITEMS = $(foreach unit,$(foreach m,0 1 2 3 4 5,u_tap_interp.g_memory[$(m)].u_tap_mem) u_turn_corr.u_turn_mem,read_region.$(unit).group read_region.$(unit).distance)

fast-check-placed-fault: $(COMPACT)/scan_stitch/$(DESIGN).odb
	@mkdir -p $(FAST)/check
	@CHECK_DB=$< $(FAST_PNR_CMD) flow/check_placed.tcl > $(FAST)/check/check_placed_fault.log 2>&1; \
	failed=$$(grep -oE '^FAIL  [^ ]+' $(FAST)/check/check_placed_fault.log | cut -c7- | sort -u | paste -sd ' '); \
	expected=$$(printf '%s\n' $(FAST_CHECK_FAULT_ITEMS) | sort -u | paste -sd ' '); \
	echo "release 2.0's design fails: $${failed:-nothing}"; \
	if [ "$$failed" = "$$expected" ]; then echo "CHECK PLACED FAULT PASS: the check failed in the items expected"; \
	else echo "CHECK PLACED FAULT FAIL: expected $$expected"; exit 1; fi

fast-early: $(FAST)/scan_stitch/$(DESIGN).def
	signoff run $(FAST_CONFIG) --early $< --out $(BUILD)/signoff/fast_early

fast-equivalence: $(FAST)/scan_stitch/$(DESIGN).v
	$(MAKE) --no-print-directory equivalence EQCHECK_NETLIST=$< EQCHECK_STAGES=$(FAST)/synth/stages \
		EQCHECK_SOURCES=$(abspath $(FAST_SOURCES)) EQCHECK_DIR=fast_eqcheck

# Supply feed points from the final layout. Release 2.1 keeps release 2.0's grid, so the points
# that sign-off reads are release 2.0's file, and the layout's must equal it.
FAST_FEED_REFERENCE ?= signoff/blff_compact.power.toml

fast-feed-points: $(FAST)/final/$(DESIGN).odb
	@$(FAST_PNR_CMD) flow/feed_points.tcl > $(FAST)/final/feed_points.log 2>&1 || { tail -n 20 $(FAST)/final/feed_points.log; exit 1; }
	@grep '^feed_points' $(FAST)/final/feed_points.log
	@if cmp -s $(FAST)/final/feed_points.toml $(FAST_FEED_REFERENCE); then \
		echo "FEED POINTS PASS: the layout's points equal $(FAST_FEED_REFERENCE)"; \
	else echo "FEED POINTS FAIL: the layout's points differ from $(FAST_FEED_REFERENCE)"; exit 1; fi

# The comparison must fail against release 1.4's feed points, whose die is another.
.PHONY: fast-feed-points-fault
fast-feed-points-fault:
	@if $(MAKE) --no-print-directory fast-feed-points FAST_FEED_REFERENCE=signoff/blff.power.toml > $(FAST)/final/feed_points_fault.log 2>&1; then \
		echo "FEED POINTS FAULT FAIL: the comparison passed against signoff/blff.power.toml"; exit 1; \
	elif grep -q '^FEED POINTS FAIL' $(FAST)/final/feed_points_fault.log; then \
		echo "FEED POINTS FAULT PASS: the comparison failed against release 1.4's points, as it must"; \
	else echo "FEED POINTS FAULT FAIL: the comparison did not run, log in $(FAST)/final/feed_points_fault.log"; exit 1; fi

# hand-off views
# Release 2.1's LEF outline and pins and its pin order must equal release 2.0's, whose references in
# reference/release_2_0 come from release 2.0's views at its release commit; the model arcs against
# release 2.0's are reported.
FAST_VIEW_VARS = VIEW_RESULTS=$(FAST) PNR_CMD=$(FAST_PNR_CMD) REFERENCE_RELEASE=2.0

.PHONY: fast-views fast-signoff-full fast-checks fast-faults
fast-views: $(FAST)/final/$(DESIGN).gds
	@$(MAKE) --no-print-directory $(FAST_VIEW_VARS) $(subst $(BUILD)/,$(FAST)/,$(VIEW_FILES)) $(FAST)/final/$(DESIGN).def
	@mkdir -p $(FAST)/views/log
	@status=0; \
	tclsh flow/check_views.tcl $(DESIGN) $(FAST)/views $(FAST)/final/$(DESIGN).def > $(FAST)/views/log/check_views.rpt || status=1; \
	cat $(FAST)/views/log/check_views.rpt; \
	python3 flow/spef_corners.py check $(FAST)/views_work/$(DESIGN)_nominal.spef \
		$(foreach corner,$(VIEW_CORNERS),$(FAST)/views/$(DESIGN)_$(corner).spef $(VIEW_SCALE_$(corner))) \
		> $(FAST)/views/log/check_spef.rpt || status=1; \
	cat $(FAST)/views/log/check_spef.rpt; \
	$(MAKE) --no-print-directory $(FAST_VIEW_VARS) models lef-check model-changes || status=1; \
	$(MAKE) --no-print-directory check-pin-order PIN_ORDER_REFERENCE=reference/release_2_0/pins.txt \
		PIN_ORDER_NEW=$(FAST)/views/$(DESIGN)_pins.txt || status=1; \
	exit $$status

# sign-off, own checks and power breakdown
fast-signoff-full: SIGNOFF_CONFIG = $(FAST_CONFIG)
fast-signoff-full:
	$(call run_signoff,fast,$(SIGNOFF_ARGS))

FAST_CHECK_VARS = PNR_CMD=$(FAST_PNR_CMD) TIMING_CMD=$(FAST_PNR_CMD) CHECKS_DIR=$(FAST)/checks \
	CHECK_DEF=$(FAST)/final/$(DESIGN).def CHECK_NETLIST=$(FAST)/final/$(DESIGN).v \
	CHECK_FLOORPLAN_DB=$(FAST)/floorplan/$(DESIGN).odb CHECK_CHAINS=$(FAST)/spares/$(DESIGN).chains.txt \
	CHECK_SPEF_DIRS="$(BUILD)/signoff/fast/parasitics"

fast-checks: $(FAST)/final/$(DESIGN).odb $(FAST)/floorplan/$(DESIGN).odb
	@$(MAKE) --no-print-directory own-checks $(FAST_CHECK_VARS)

# The checks written for release 2.1, each on a bad input that it must fail: the read region check
# and the spare check over every row on release 2.0's design, the feed points against release
# 1.4's, the pin order check on two swapped pins and the case comparison on a changed constant.
fast-faults: $(FAST)/views/$(DESIGN)_pins.txt
	@status=0; \
	$(MAKE) --no-print-directory fast-check-placed-fault || status=1; \
	$(MAKE) --no-print-directory fast-spares-fault || status=1; \
	$(MAKE) --no-print-directory fast-feed-points-fault || status=1; \
	$(MAKE) --no-print-directory check-pin-order-fault PIN_ORDER_REFERENCE=reference/release_2_0/pins.txt PIN_ORDER_NEW=$< || status=1; \
	$(MAKE) --no-print-directory check-grade-cases-fault || status=1; \
	exit $$status

# The spare check over every row must fail on release 2.0's layout, whose corridor ends have no
# group, in the groups that it lacks and in coverage at a corridor site beyond the memory rows' edge.
FAST_SPARES_FAULT_ITEMS = item 1 cells by group, item 2 array coverage, item 3 strip groups

.PHONY: fast-spares-fault
fast-spares-fault: $(COMPACT)/final/$(DESIGN).def
	@mkdir -p $(FAST)/check
	@CHECK_DEF=$< CHECK_SPARES_USED= CHECK_REPORT=$(FAST)/check/spares_fault.rpt \
		$(FAST_PNR_CMD) checks/spares.tcl > $(FAST)/check/spares_fault.log 2>&1; \
	verdict=$$(grep -E '^SPARES (PASS|FAIL)' $(FAST)/check/spares_fault.rpt); \
	site=$$(sed -n 's/^worst site: row [^ ]* site [0-9]* at (\([0-9.]*\), \([0-9.]*\)) um, \([0-9.]*\) um.*/\2 \3/p' $(FAST)/check/spares_fault.rpt); \
	rows=$$(sed -n 's/^rows of the whole core (the array between y \([0-9.]*\) and \([0-9.]*\) um).*/\1 \2/p' $(FAST)/check/spares_fault.rpt); \
	echo "release 2.0's layout: $${verdict:-no verdict}; worst site y and distance: $${site:-none}; array rows: $${rows:-none}"; \
	if [ "$$verdict" = "SPARES FAIL: $(FAST_SPARES_FAULT_ITEMS)" ] && echo "$$site $$rows" | awk '{exit !($$2 > 200 && ($$1 < $$3 || $$1 > $$4))}'; then \
		echo "SPARES ROWS FAULT PASS: the check failed on a site of a corridor end beyond the array"; \
	else echo "SPARES ROWS FAULT FAIL: expected $(FAST_SPARES_FAULT_ITEMS) with the worst site outside the array"; exit 1; fi
