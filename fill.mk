# release 3.1: release 3.0's layout with the kit's fill in its GDS

FILL = $(TAPS32)/fill
# the temporary seal ring stands this far inside the die, over half of every fill space rule
FILL_INSET = 5.0
# The project's own fill after the kit's keeps these spaces to wires. They give each layer 37 to
# 41% over the die and keep each class of path within a fifth of its slack.
FILL_WIRE_SPACE = Metal2=0.5 Metal3=0.8 Metal4=1.2 Metal5=1.4
FILL_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FILL_STEPS = activ metal topmetal
FILL_OFF_activ = -rd no_metal=1 -rd no_topmetal=1
FILL_OFF_metal = -rd no_activ=1 -rd no_topmetal=1
FILL_OFF_topmetal = -rd no_activ=1 -rd no_metal=1

.PHONY: taps32-fill taps32-fill-timing taps32-fill-report

$(FILL)/inputs.sha256: $(TAPS32)/final/$(DESIGN).gds $(TAPS32)/final/$(DESIGN).stream.txt flow/fill/fill.py fill.mk FORCE
	$(hash_inputs)

# The kit's three steps run side by side on the scratch copy, each with the other two switched off
# and its own temporary folder, since the kit's cell library writes its files there by fixed names.
$(FILL)/$(DESIGN).gds: $(FILL)/inputs.sha256
	@echo "fill: running, log in $(FILL)/fill.log"
	@start=$$(date +%s); \
	{ $(PYTHON_EXE) flow/fill/fill.py prepare $(TAPS32)/final/$(DESIGN).gds $(TAPS32)/final/$(DESIGN).stream.txt \
		$(FILL)/scratch.gds --inset $(FILL_INSET) || exit 1; \
	pids=""; \
	$(foreach step,$(FILL_STEPS),rm -rf $(FILL)/tmp_$(step) && mkdir -p $(FILL)/tmp_$(step) && \
		{ TMPDIR=$(abspath $(FILL))/tmp_$(step) PDK=ihp-sg13g2 KLAYOUT_PATH=$(FILL_KIT) \
		klayout -n sg13g2 -zz -r $(FILL_KIT)/tech/scripts/filler.py -rd output_file=$(abspath $(FILL))/kit_$(step).gds \
		$(FILL_OFF_$(step)) $(FILL)/scratch.gds > $(FILL)/kit_$(step).log 2>&1 & } && pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || exit 1; done; \
	for step in $(FILL_STEPS); do \
		grep -q '^Start filling' $(FILL)/kit_$$step.log || { echo "fill: the kit's $$step step did not run"; exit 1; }; \
	done; \
	$(PYTHON_EXE) flow/fill/fill.py merge $(TAPS32)/final/$(DESIGN).gds $(FILL)/kit_merged.gds \
		$(foreach step,$(FILL_STEPS),$(FILL)/kit_$(step).gds) --inset $(FILL_INSET) || exit 1; \
	$(PYTHON_EXE) flow/fill/fill.py supplement $(FILL)/kit_merged.gds $(TAPS32)/final/$(DESIGN).stream.txt $(FILL)/$(DESIGN).new.gds \
		--inset $(FILL_INSET) --wire-space $(FILL_WIRE_SPACE) || exit 1; \
	} > $(FILL)/fill.log 2>&1 || { tail -n 20 $(FILL)/fill.log; rm -f $(FILL)/$(DESIGN).new.gds; echo "fill: failed"; exit 1; }; \
	mv $(FILL)/$(DESIGN).new.gds $@; \
	grep -E '^(prepare|merge|supplement):' $(FILL)/fill.log | grep -v ' from '; \
	echo "fill $$(( $$(date +%s) - start )) s" | tee $(FILL)/elapsed.txt

taps32-fill: $(FILL)/$(DESIGN).gds

# timing with the metal fill in a copy of the routed database, once the probe shows that the
# extraction reads fill, against the same report without it
$(FILL)/$(DESIGN).fill_boxes.txt: $(FILL)/$(DESIGN).gds
	$(PYTHON_EXE) flow/fill/fill.py boxes $< $@

$(FILL)/$(DESIGN).probe.txt: $(TAPS32)/final/$(DESIGN).def $(TAPS32)/final/$(DESIGN).gds
	$(PYTHON_EXE) flow/fill/fill.py probe $^ $@

taps32-fill-timing: $(FILL)/$(DESIGN).fill_boxes.txt $(FILL)/$(DESIGN).probe.txt
	@$(MAKE) --no-print-directory taps32-path-classes > /dev/null
	@PATH_CLASS_STAGE=final PATH_CLASS_FILL=$(FILL)/$(DESIGN).fill_boxes.txt PATH_CLASS_PROBE=$(FILL)/$(DESIGN).probe.txt \
		$(TAPS32_PNR_CMD) flow/taps32/path_classes.tcl > $(FILL)/path_classes.log 2>&1 \
		|| { tail -n 20 $(FILL)/path_classes.log; echo "FILL TIMING FAIL: the report with fill did not finish"; exit 1; }
	@grep '^insert_fill:' $(FILL)/path_classes.log
	@python3 flow/fill/fill_loss.py $(TAPS32)/final/$(DESIGN).path_classes.txt $(TAPS32)/final/$(DESIGN).path_classes_fill.txt \
		| tee $(FILL)/fill_timing.rpt; exit $${PIPESTATUS[0]}

# The density run keeps the extra and density rules. Its verdict is SIGNOFF OPEN, and it is taken
# only when TopMetal2's minimum density, which the chip fills, is its one open item.
TAPS32_DENSITY_CONFIG = signoff/blff_taps32_density.toml
TAPS32_DENSITY_OPEN = drc:rule/TM2.c

.PHONY: taps32-density-signoff taps32-density-run taps32-em
taps32-density-run: SIGNOFF_CONFIG = $(TAPS32_DENSITY_CONFIG)
taps32-density-run:
	$(call run_signoff,taps32_density,$(SIGNOFF_ARGS))

taps32-density-signoff: $(FILL)/$(DESIGN).gds
	@$(MAKE) --no-print-directory taps32-density-run SIGNOFF_ARGS= || true
	@python3 flow/fill/open_items.py $(BUILD)/signoff/taps32_density/report.json $(TAPS32_DENSITY_OPEN)

# the supply grid's currents at the fast corner and their check, and the clock screen
EM_CONFIG = signoff/blff_em.toml
EM_VARS_taps32 = -D release=taps32 -D sources=signoff/blff.power.toml -D design=design_taps32.json -D results=$(TAPS32)
EM_VARS_fast = -D release=fast -D sources=signoff/blff_compact.power.toml -D design=design_fast.json -D results=$(FAST) \
	-D sdc=constraints/fast/blff_func.sdc
EM_VARS_compact = -D release=compact -D sources=signoff/blff_compact.power.toml -D design=design.json -D results=$(COMPACT)
EM_VARS_eco = -D release=eco -D sources=signoff/blff.power.toml -D design=eco/design.json -D results=$(ECO)

.PHONY: em-taps32 em-fast em-compact em-eco
em-taps32 em-fast em-compact em-eco: em-%:
	@mkdir -p $(BUILD)/signoff
	@echo "signoff em_$*: running, log in $(BUILD)/signoff/em_$*.log"
	@signoff run $(EM_CONFIG) --only ir -j $(SIGNOFF_JOBS) $(EM_VARS_$*) --out $(BUILD)/signoff/em_$* \
		< /dev/null > $(BUILD)/signoff/em_$*.log 2>&1; tail -n 1 $(BUILD)/signoff/em_$*.log
	@grep -q '^PASS  ir' $(BUILD)/signoff/em_$*.log || { echo "EM FAIL: the fast-corner IR run failed"; exit 1; }
	@$(MAKE) --no-print-directory em-check EM_DB=$(if $(filter eco,$*),$(ECO),$(BUILD)/$*)/final/$(DESIGN).odb \
		EM_IR_DIR=$(BUILD)/signoff/em_$*/ir EM_REPORT_DIR=$(BUILD)/checks/em_$*

taps32-em: em-taps32
	@$(MAKE) --no-print-directory clock-screen EM_DB=$(TAPS32)/final/$(DESIGN).odb EM_REPORT_DIR=$(BUILD)/checks/em_taps32 \
		CLOCK_SPEF_DIR=$(BUILD)/signoff/taps32/parasitics \
		|| echo "clock screen: an estimate against the average limit, reported and not judged"

# fill check, density by window before and after fill
taps32-fill-report: $(FILL)/$(DESIGN).gds
	@status=0; \
	$(MAKE) --no-print-directory fill-check FILL_GDS=$(FILL)/$(DESIGN).gds FILL_REPORT_DIR=$(TAPS32)/checks || status=1; \
	$(MAKE) --no-print-directory fill-density DENSITY_AFTER=$(FILL)/$(DESIGN).gds FILL_REPORT_DIR=$(TAPS32)/checks || status=1; \
	exit $$status
