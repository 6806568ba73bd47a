# release 3.0: the 32-tap derivative in release 1.4's die, with release 1.4's pins and pin order

TAPS32 = $(BUILD)/taps32
TAPS32_SOURCES = $(BUILD)/taps32_src
TAPS32_CONFIG = signoff/blff_taps32.toml
# the specification's clocks: release 2.0's functional and shift constraints
TAPS32_SDC = constraints/blff_func.sdc constraints/blff_shift.sdc
# patches on the derivative's copy of the RTL, applied in name order
TAPS32_PATCHES = $(sort $(wildcard flow/taps32/rtl/*.patch))

.PHONY: taps32-sources taps32-synth

# The derivative's copy of the sources: the head's RTL with the default of TAPS in blff set to 32,
# since the locked testbench instantiates blff without overriding a parameter, then the patches of
# flow/taps32/rtl. The copy's design description is design_taps32.json with its paths counted from
# the copy, and its constraints are release 2.0's. sources.sha256 lists the copy.
$(TAPS32_SOURCES)/inputs.sha256: $(RTL_SOURCES) design_taps32.json constraints/blff_func.sdc $(TAPS32_PATCHES) FORCE
	$(hash_inputs)

$(TAPS32_SOURCES)/sources.sha256: $(TAPS32_SOURCES)/inputs.sha256
	@rm -rf $(@D)/rtl $(@D)/constraints $(@D)/design.json
	@mkdir -p $(@D)/constraints
	@cp -r rtl $(@D)/
	@test "$$(grep -c '^  parameter int TAPS = 24$$' $(@D)/rtl/blff.sv)" = 1 \
		|| { echo "release 3.0: rtl/blff.sv has no single default of TAPS = 24"; exit 1; }
	@sed -i 's/^  parameter int TAPS = 24$$/  parameter int TAPS = 32/' $(@D)/rtl/blff.sv
	@for patch in $(TAPS32_PATCHES); do \
		patch -p1 -s -d $(@D) --no-backup-if-mismatch < $$patch || { echo "release 3.0: $$patch does not apply"; exit 1; }; \
	done
	@sed 's|"build/taps32_src/|"|' design_taps32.json > $(@D)/design.json
	@cp constraints/blff_func.sdc $(@D)/constraints/blff_func.sdc
	@cd $(@D) && find rtl constraints design.json -type f | LC_ALL=C sort | xargs sha256sum > $(@F)
	@echo "release 3.0: sources copied to $(@D), TAPS = 32, $(words $(TAPS32_PATCHES)) patches"

taps32-sources: $(TAPS32_SOURCES)/sources.sha256

# synthesis of the copy
$(TAPS32)/synth/inputs.sha256: $(TAPS32_SOURCES)/sources.sha256 $(SYNTH_SCRIPTS) tools/taps32.mk FORCE
	$(hash_inputs)

$(TAPS32)/synth/$(DESIGN).v: $(TAPS32)/synth/inputs.sha256
	@echo "taps32 synth: running, log in $(@D)/synth.log"
	@start=$$(date +%s); \
	$(TAPS32_SYNTH_CMD) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; echo "taps32 synth: failed"; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee $(@D)/elapsed.txt

taps32-synth: $(TAPS32)/synth/$(DESIGN).v

# Stages, each with the stage before it and the script that it runs. Release 1.3's scripts serve
# where the derivative does not differ, and read release 3.0's settings through flow/taps32/run.tcl.
TAPS32_SETTINGS = flow/settings.tcl flow/taps32/settings.tcl flow/taps32/run.tcl
TAPS32_STAGES = \
	floorplan:synth:flow/taps32/floorplan.tcl \
	scan_swap:floorplan:flow/scan_swap.tcl \
	pdn:scan_swap:flow/pdn.tcl \
	place_global:pdn:flow/taps32/place_global.tcl \
	scan_stitch:place_global:flow/scan_stitch.tcl \
	place:scan_stitch:flow/taps32/place.tcl \
	spares:place:flow/taps32/spares.tcl \
	cts:spares:flow/cts.tcl \
	route_global:cts:flow/fast/route_global.tcl \
	route:route_global:flow/route.tcl \
	final:route:flow/finish.tcl
# the scripts that a stage's script reads besides the settings
TAPS32_READS_place_global = flow/place_global.tcl
TAPS32_READS_place = flow/place.tcl
TAPS32_READS_spares = flow/spares.tcl flow/taps32/corridor_ends.tcl flow/fast/corridor_ends.tcl
TAPS32_READS_route_global = flow/route_global.tcl
TAPS32_READS_final = flow/decap.tcl flow/decap_report.tcl

.PHONY: $(addprefix taps32-,$(foreach stage,$(TAPS32_STAGES),$(word 1,$(subst :, ,$(stage)))))

define taps32_stage_rule
$(TAPS32)/$(1)/inputs.sha256: $(if $(filter synth,$(2)),$(TAPS32)/synth/$(DESIGN).v,$(TAPS32)/$(2)/inputs.sha256) \
		$(3) $(TAPS32_READS_$(1)) $(TAPS32_SETTINGS) $(TAPS32_SDC) FORCE \
		$(if $(filter synth,$(2)),,| $(TAPS32)/$(2)/$(DESIGN).odb)
	$$(hash_inputs)

$(TAPS32)/$(1)/$(DESIGN).odb: $(TAPS32)/$(1)/inputs.sha256
	@echo "taps32 $(1): running $(3), log in $(TAPS32)/$(1)/$(1).log"
	@start=$$$$(date +%s); \
	$(TAPS32_PNR_CMD) $(3) > $(TAPS32)/$(1)/$(1).log 2>&1 || { tail -n 20 $(TAPS32)/$(1)/$(1).log; echo "taps32 $(1): failed"; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee $(TAPS32)/$(1)/elapsed.txt

taps32-$(1): $(TAPS32)/$(1)/$(DESIGN).odb
endef
$(foreach stage,$(TAPS32_STAGES),$(eval $(call taps32_stage_rule,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

$(TAPS32)/scan_stitch/$(DESIGN).v $(TAPS32)/scan_stitch/$(DESIGN).def: $(TAPS32)/scan_stitch/$(DESIGN).odb
$(TAPS32)/place/$(DESIGN).def: $(TAPS32)/place/$(DESIGN).odb
$(TAPS32)/final/$(DESIGN).def $(TAPS32)/final/$(DESIGN).v $(TAPS32)/final/$(DESIGN).spef $(TAPS32)/final/$(DESIGN).stream.txt: $(TAPS32)/final/$(DESIGN).odb

# GDS, merged with the cell and memory layouts
$(TAPS32)/final/$(DESIGN).gds: $(TAPS32)/final/$(DESIGN).def $(TAPS32)/final/$(DESIGN).stream.txt flow/gds.py
	@echo "taps32 gds: running, log in $(@D)/gds.log"
	@$(GDS_CMD) -rd def_file=$< -rd gds_file=$@ -rd inputs=$(@D)/$(DESIGN).stream.txt > $(@D)/gds.log 2>&1 \
		|| { tail -n 20 $(@D)/gds.log; echo "taps32 gds: failed"; exit 1; }

taps32-gds: $(TAPS32)/final/$(DESIGN).gds

# pictures of the placed and the routed layout
$(TAPS32)/place/$(DESIGN)_placed.png: $(TAPS32)/place/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ $(IMAGE_CMD) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -n 20 $(@D)/picture.log; exit 1; }

$(TAPS32)/final/$(DESIGN)_routed.png: $(TAPS32)/final/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ $(IMAGE_CMD) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -n 20 $(@D)/picture.log; exit 1; }

.PHONY: taps32-gds taps32-picture taps32-picture-routed
taps32-picture: $(TAPS32)/place/$(DESIGN)_placed.png
taps32-picture-routed: $(TAPS32)/final/$(DESIGN)_routed.png

# floorplan, memory and scan checks of release 3.0 on its scan-stitched design, or on TAPS32_CHECK_DB
TAPS32_CHECK_DB ?= $(TAPS32)/scan_stitch/$(DESIGN).odb

.PHONY: taps32-check-placed taps32-check-placed-fault taps32-early taps32-equivalence

taps32-check-placed: $(if $(filter command line,$(origin TAPS32_CHECK_DB)),,$(TAPS32_CHECK_DB))
	@mkdir -p $(TAPS32)/check
	CHECK_DB=$(TAPS32_CHECK_DB) $(TAPS32_PNR_CMD) flow/taps32/check_placed.tcl 2>&1 | tee $(TAPS32)/check/check_placed.log; \
		exit $${PIPESTATUS[0]}

# The check must fail on the scan-stitched design with memories 3 and 4 changed places, in the two
# memories' halves alone.
TAPS32_CHECK_FAULT_ITEMS = half.u_tap_interp.g_memory[3].u_tap_mem.u_ram half.u_tap_interp.g_memory[4].u_tap_mem.u_ram

taps32-check-placed-fault: $(TAPS32)/scan_stitch/$(DESIGN).odb
	@mkdir -p $(TAPS32)/check
	@CHECK_DB=$< FAULT_DB=$(TAPS32)/check/halves_swapped.odb $(TAPS32_PNR_CMD) flow/taps32/swap_halves.tcl \
		> $(TAPS32)/check/swap_halves.log 2>&1 || { tail -n 20 $(TAPS32)/check/swap_halves.log; exit 1; }
	@CHECK_DB=$(TAPS32)/check/halves_swapped.odb $(TAPS32_PNR_CMD) flow/taps32/check_placed.tcl > $(TAPS32)/check/check_placed_fault.log 2>&1; \
	failed=$$(grep -oE '^FAIL  [^ ]+' $(TAPS32)/check/check_placed_fault.log | cut -c7- | tr -d '\\' | sort -u | paste -sd ' '); \
	expected=$$(printf '%s\n' $(TAPS32_CHECK_FAULT_ITEMS) | sort -u | paste -sd ' '); \
	echo "memories 3 and 4 changed places: $${failed:-nothing} failed"; \
	if [ "$$failed" = "$$expected" ]; then echo "CHECK PLACED FAULT PASS: the check failed in the items expected"; \
	else echo "CHECK PLACED FAULT FAIL: expected $$expected"; exit 1; fi

taps32-early: $(TAPS32)/scan_stitch/$(DESIGN).def
	signoff run $(TAPS32_CONFIG) --early $< --out $(BUILD)/signoff/taps32_early

# the derivative's scan-stitched netlist against its copy of the RTL
taps32-equivalence: $(TAPS32)/scan_stitch/$(DESIGN).v
	$(MAKE) --no-print-directory equivalence EQCHECK_NETLIST=$< EQCHECK_STAGES=$(TAPS32)/synth/stages \
		EQCHECK_SOURCES=$(abspath $(TAPS32_SOURCES)) EQCHECK_DIR=taps32_eqcheck

# Supply feed points from the final layout. Release 3.0 keeps release 1.4's grid, so the points
# that sign-off reads are release 1.4's file, and the layout's must equal it.
TAPS32_FEED_REFERENCE ?= signoff/blff.power.toml

.PHONY: taps32-feed-points taps32-views taps32-signoff-full taps32-checks taps32-faults

taps32-feed-points: $(TAPS32)/final/$(DESIGN).odb
	@$(TAPS32_PNR_CMD) flow/feed_points.tcl > $(TAPS32)/final/feed_points.log 2>&1 || { tail -n 20 $(TAPS32)/final/feed_points.log; exit 1; }
	@grep '^feed_points' $(TAPS32)/final/feed_points.log
	@if cmp -s $(TAPS32)/final/feed_points.toml $(TAPS32_FEED_REFERENCE); then \
		echo "FEED POINTS PASS: the layout's points equal $(TAPS32_FEED_REFERENCE)"; \
	else echo "FEED POINTS FAIL: the layout's points differ from $(TAPS32_FEED_REFERENCE)"; exit 1; fi

# hand-off views
# Release 3.0's LEF outline and pins and its pin order must equal release 1.4's, whose references
# in reference/release_1_4 come from release 1.4's views at its release commit; the model arcs
# against release 1.4's are reported.
TAPS32_VIEW_VARS = VIEW_RESULTS=$(TAPS32) PNR_CMD=$(TAPS32_PNR_CMD) REFERENCE_RELEASE=1.4

taps32-views: $(TAPS32)/final/$(DESIGN).gds
	@$(MAKE) --no-print-directory $(TAPS32_VIEW_VARS) $(subst $(BUILD)/,$(TAPS32)/,$(VIEW_FILES)) $(TAPS32)/final/$(DESIGN).def
	@mkdir -p $(TAPS32)/views/log
	@status=0; \
	tclsh flow/check_views.tcl $(DESIGN) $(TAPS32)/views $(TAPS32)/final/$(DESIGN).def > $(TAPS32)/views/log/check_views.rpt || status=1; \
	cat $(TAPS32)/views/log/check_views.rpt; \
	python3 flow/spef_corners.py check $(TAPS32)/views_work/$(DESIGN)_nominal.spef \
		$(foreach corner,$(VIEW_CORNERS),$(TAPS32)/views/$(DESIGN)_$(corner).spef $(VIEW_SCALE_$(corner))) \
		> $(TAPS32)/views/log/check_spef.rpt || status=1; \
	cat $(TAPS32)/views/log/check_spef.rpt; \
	$(MAKE) --no-print-directory $(TAPS32_VIEW_VARS) models lef-check model-changes || status=1; \
	$(MAKE) --no-print-directory check-pin-order PIN_ORDER_REFERENCE=reference/release_1_4/pins.txt \
		PIN_ORDER_NEW=$(TAPS32)/views/$(DESIGN)_pins.txt || status=1; \
	exit $$status

# sign-off, own checks and power breakdown
taps32-signoff-full: SIGNOFF_CONFIG = $(TAPS32_CONFIG)
taps32-signoff-full:
	$(call run_signoff,taps32,$(SIGNOFF_ARGS))

TAPS32_CHECK_VARS = PNR_CMD=$(TAPS32_PNR_CMD) TIMING_CMD=$(TAPS32_PNR_CMD) CHECKS_DIR=$(TAPS32)/checks \
	CHECK_DEF=$(TAPS32)/final/$(DESIGN).def CHECK_NETLIST=$(TAPS32)/final/$(DESIGN).v \
	CHECK_FLOORPLAN_DB=$(TAPS32)/floorplan/$(DESIGN).odb CHECK_CHAINS=$(TAPS32)/spares/$(DESIGN).chains.txt \
	CHECK_SPEF_DIRS="$(BUILD)/signoff/taps32/parasitics" CHECK_RTL="$(TAPS32_CHECK_RTL)" \
	OWN_CHECKS="$(TAPS32_OWN_CHECKS)"

TAPS32_CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_taps32.json"))["files"]))')

taps32-checks: $(TAPS32)/final/$(DESIGN).odb $(TAPS32)/floorplan/$(DESIGN).odb $(TAPS32_SOURCES)/sources.sha256
	@$(MAKE) --no-print-directory own-checks $(TAPS32_CHECK_VARS)

# The own checks of release 3.0 are release 2.0's outline check at release 1.4's die and release
# 2.1's spare check over every row, in place of release 1.3's, and the rest as released.
TAPS32_OWN_CHECKS = taps32-check-outline check-clock-tree check-gray check-reset-x check-scan-shift taps32-check-spares \
	check-scan-enable

.PHONY: taps32-check-outline taps32-check-spares

taps32-check-outline: $(call check_input,CHECK_FLOORPLAN_DB)
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/outline.*
	@status=0; \
	CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) CHECK_REPORT=$(CHECKS_DIR)/outline.floorplan.rpt \
		$(PNR_CMD) checks/taps32/outline.tcl > $(CHECKS_DIR)/outline.floorplan.log 2>&1 || status=1; \
	$(call finish_report,$(CHECKS_DIR)/outline.floorplan,$(CHECKS_DIR)/outline.rpt); \
	cat $(CHECKS_DIR)/outline.rpt; \
	exit $$status

taps32-check-spares: $(call check_input,CHECK_DEF)
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/spares.*
	@status=0; \
	CHECK_DEF=$(CHECK_DEF) CHECK_SPARES_USED= CHECK_REPORT=$(CHECKS_DIR)/spares.layout.rpt \
		$(PNR_CMD) checks/taps32/spares.tcl > $(CHECKS_DIR)/spares.layout.log 2>&1 || status=1; \
	$(call finish_report,$(CHECKS_DIR)/spares.layout,$(CHECKS_DIR)/spares.rpt); \
	grep -E '(^item |PASS|FAIL|did not finish|^Error)' $(CHECKS_DIR)/spares.rpt; \
	echo "report in $(CHECKS_DIR)/spares.rpt"; \
	exit $$status

# The checks written for release 3.0, each on a bad input that it must fail: the floorplan check on
# memories 3 and 4 changed places, the feed points against release 2.0's, the pin order check on
# two swapped pins and the case comparison on changed constants.
taps32-faults: $(TAPS32)/views/$(DESIGN)_pins.txt
	@status=0; \
	$(MAKE) --no-print-directory taps32-check-placed-fault || status=1; \
	$(MAKE) --no-print-directory taps32-feed-points-fault || status=1; \
	$(MAKE) --no-print-directory check-pin-order-fault PIN_ORDER_REFERENCE=reference/release_1_4/pins.txt PIN_ORDER_NEW=$< || status=1; \
	$(MAKE) --no-print-directory check-taps32-cases-fault || status=1; \
	$(MAKE) --no-print-directory taps32-check-spares-fault || status=1; \
	$(MAKE) --no-print-directory taps32-check-scan-enable-fault || status=1; \
	exit $$status

# The scan enable check must fail on a copy of the final netlist whose first clock gate takes the
# enable through one more inverter.
.PHONY: taps32-check-scan-enable-fault
taps32-check-scan-enable-fault: $(TAPS32)/final/$(DESIGN).v
	@mkdir -p $(TAPS32)/checks/scan_enable_fault
	@python3 checks/scan_enable.py fault $< $(TAPS32)/checks/scan_enable_fault/$(DESIGN).v
	@if python3 checks/scan_enable.py check $(TAPS32)/checks/scan_enable_fault/$(DESIGN).v \
		> $(TAPS32)/checks/scan_enable_fault/scan_enable.rpt; then \
		echo "SCAN ENABLE FAULT FAIL: the check passed an inverted clock gate test pin"; exit 1; \
	elif grep -q "u_gate/SCE takes scan_en inverted" $(TAPS32)/checks/scan_enable_fault/scan_enable.rpt; then \
		echo "SCAN ENABLE FAULT PASS: the check failed on an inverted clock gate test pin"; \
	else echo "SCAN ENABLE FAULT FAIL: the check did not run, report in $(TAPS32)/checks/scan_enable_fault"; exit 1; fi

# The spare check must fail in item 4 on a spare flop whose reset is taken from above an inverter.
.PHONY: taps32-check-spares-fault
taps32-check-spares-fault: $(TAPS32)/final/$(DESIGN).odb
	@mkdir -p $(TAPS32)/checks/spare_fault
	@CHECK_DB=$< FAULT_DEF=$(TAPS32)/checks/spare_fault/$(DESIGN).def $(TAPS32_PNR_CMD) checks/taps32/spare_polarity.tcl \
		> $(TAPS32)/checks/spare_fault/fault.log 2>&1 || { tail -n 20 $(TAPS32)/checks/spare_fault/fault.log; exit 1; }
	@$(MAKE) --no-print-directory taps32-check-spares $(TAPS32_CHECK_VARS) CHECK_DEF=$(TAPS32)/checks/spare_fault/$(DESIGN).def \
		CHECKS_DIR=$(TAPS32)/checks/spare_fault > /dev/null 2>&1; \
	if grep -q "is reset by net .*which no register of array takes with the same polarity" $(TAPS32)/checks/spare_fault/spares.rpt; then \
		echo "SPARE FAULT PASS: the spare check failed on a reset of the wrong polarity"; \
	else echo "SPARE FAULT FAIL: the spare check passed a reset of the wrong polarity"; exit 1; fi

# The comparison must fail against release 2.0's feed points, whose die is another.
.PHONY: taps32-feed-points-fault
taps32-feed-points-fault:
	@if $(MAKE) --no-print-directory taps32-feed-points TAPS32_FEED_REFERENCE=signoff/blff_compact.power.toml > $(TAPS32)/final/feed_points_fault.log 2>&1; then \
		echo "FEED POINTS FAULT FAIL: the comparison passed against signoff/blff_compact.power.toml"; exit 1; \
	elif grep -q '^FEED POINTS FAIL' $(TAPS32)/final/feed_points_fault.log; then \
		echo "FEED POINTS FAULT PASS: the comparison failed against release 2.0's points, as it must"; \
	else echo "FEED POINTS FAULT FAIL: the comparison did not run, log in $(TAPS32)/final/feed_points_fault.log"; exit 1; fi

# worst setup and hold by class of path on a stage's database, TAPS32_PATH_CLASS_STAGE
TAPS32_PATH_CLASS_STAGE ?= final

.PHONY: taps32-path-classes
taps32-path-classes: $(TAPS32)/$(TAPS32_PATH_CLASS_STAGE)/$(DESIGN).odb
	@PATH_CLASS_STAGE=$(TAPS32_PATH_CLASS_STAGE) $(TAPS32_PNR_CMD) flow/taps32/path_classes.tcl \
		> $(TAPS32)/$(TAPS32_PATH_CLASS_STAGE)/path_classes.log 2>&1 || { tail -n 20 $(TAPS32)/$(TAPS32_PATH_CLASS_STAGE)/path_classes.log; exit 1; }
	@cat $(TAPS32)/$(TAPS32_PATH_CLASS_STAGE)/$(DESIGN).path_classes.txt

# cells, flops and standard-cell area by unit after synthesis, against release 2.0's netlist at 24 taps
UNIT_COUNT_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: taps32-unit-counts
taps32-unit-counts: $(TAPS32)/synth/$(DESIGN).v $(COMPACT)/synth/$(DESIGN).v flow/unit_counts.py
	@python3 flow/unit_counts.py $(TAPS32)/synth/$(DESIGN).v $(UNIT_COUNT_LIBERTY) > $(TAPS32)/synth/$(DESIGN).units.txt
	@python3 flow/unit_counts.py $(COMPACT)/synth/$(DESIGN).v $(UNIT_COUNT_LIBERTY) > $(TAPS32)/synth/$(DESIGN).units_24.txt
	@paste $(TAPS32)/synth/$(DESIGN).units_24.txt $(TAPS32)/synth/$(DESIGN).units.txt | \
		awk 'NR == 1 {printf "%-18s %8s %8s %10s %8s %8s %10s\n", "unit", "cells_24", "flops_24", "um2_24", "cells_32", "flops_32", "um2_32"; next} \
		$$1 == $$5 {printf "%-18s %8d %8d %10d %8d %8d %10d\n", $$1, $$2, $$3, $$4, $$6, $$7, $$8; next} \
		{print "units differ: " $$0; bad = 1} END {exit bad}'

# cell density by region of the final layout, 8 x 5 regions of the core
.PHONY: taps32-density
taps32-density: $(TAPS32)/final/$(DESIGN).def $(TAPS32)/final/$(DESIGN).stream.txt flow/density_map.py
	@python3 flow/density_map.py $< 8 5 $$(awk '$$1 == "lef_files" {$$1 = ""; print}' $(TAPS32)/final/$(DESIGN).stream.txt) \
		> $(TAPS32)/final/$(DESIGN).density.txt
	@cat $(TAPS32)/final/$(DESIGN).density.txt

# power breakdown of the sign-off run, with its line of all the filter groups together
.PHONY: taps32-power-breakdown
taps32-power-breakdown:
	@$(MAKE) --no-print-directory power-breakdown POWER_RUN=$(BUILD)/signoff/taps32 CHECKS_DIR=$(TAPS32)/checks
	@grep -q '^filter groups together, 8 of them' $(TAPS32)/checks/power_breakdown.txt \
		|| { echo "POWER BREAKDOWN FAIL: the line of the groups together does not count eight groups"; exit 1; }
