# hand-off views from the final database

VIEWS = $(BUILD)/views
VIEW_WORK = $(BUILD)/views_work
VIEW_DB = $(BUILD)/final/$(DESIGN).odb
VIEW_CORNERS = slow fast
VIEW_SCALE_slow = 1.12
VIEW_SCALE_fast = 0.88
VIEW_FILES = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pins.txt \
	$(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef)

.PHONY: views

# The views are checked against the netlist and the die on every call, and the corner parasitics
# against the nominal extraction.
views: $(VIEW_FILES) $(BUILD)/final/$(DESIGN).def
	@mkdir -p $(VIEWS)/log
	@tclsh flow/check_views.tcl $(DESIGN) $(VIEWS) $(BUILD)/final/$(DESIGN).def | tee $(VIEWS)/log/check_views.rpt; \
		exit $${PIPESTATUS[0]}
	@python3 flow/spef_corners.py check $(VIEW_WORK)/$(DESIGN)_nominal.spef \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef $(VIEW_SCALE_$(corner))) \
		| tee $(VIEWS)/log/check_spef.rpt; exit $${PIPESTATUS[0]}

# $(call view_step,NAME,COMMAND) runs one session, logged in $(VIEWS)/log
define view_step
	@mkdir -p $(VIEWS)/log
	@echo "$(1): running, log in $(VIEWS)/log/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(VIEWS)/log/$(1).log 2>&1 || { tail -n 20 $(VIEWS)/log/$(1).log; echo "$(1): failed"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s"
endef

# abstract, nominal parasitics and pin order
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pins.txt $(VIEW_WORK)/$(DESIGN)_nominal.spef &: \
		$(VIEW_DB) flow/views.tcl flow/settings.tcl
	$(call view_step,views,$(PNR_CMD) flow/views.tcl)

# corner parasitics, scaled in a standard unit
$(VIEWS)/$(DESIGN)_%.spef: $(VIEW_WORK)/$(DESIGN)_nominal.spef flow/spef_corners.py
	python3 flow/spef_corners.py scale $< $@ $(VIEW_SCALE_$*)

# stand-alone constraints
# The port budgets are resolved on the routed layout at every corner, so that the chip reads the
# constraints without sign-off's procedures.
$(VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc flow/view_sdc.tcl flow/settings.tcl $(VIEW_DB) \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
	$(call view_step,view_sdc_$*,VIEW_MODE=$* $(PNR_CMD) flow/view_sdc.tcl)

# timing models
# The models are written from a copy of the functional view constraints without the input drivers,
# because a driving cell on a clock port is counted into every arc of the model.
$(VIEW_WORK)/$(DESIGN)_func_model.sdc: $(VIEWS)/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } skip { skip = /\\$$/; next } { print }' $< > $@

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(VIEW_WORK)/$(DESIGN)_func_model.sdc $(VIEW_DB) \
		flow/timing_model.tcl flow/settings.tcl
	$(call view_step,timing_model_$*,VIEW_CORNER=$* $(PNR_CMD) flow/timing_model.tcl)

# copies
$(VIEWS)/$(DESIGN).v: $(BUILD)/final/$(DESIGN).v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

