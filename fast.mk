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
