# hand-off views from the final database

VIEWS = $(BUILD)/views
VIEW_DB = $(BUILD)/final/$(DESIGN).odb
VIEW_CORNERS = slow fast
VIEW_FILES = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pins.txt \
	$(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef)

.PHONY: views

# The views are checked against the netlist and the die on every call.
views: $(VIEW_FILES) $(BUILD)/final/$(DESIGN).def
	@mkdir -p $(VIEWS)/log
	@tclsh flow/check_views.tcl $(DESIGN) $(VIEWS) $(BUILD)/final/$(DESIGN).def | tee $(VIEWS)/log/check_views.rpt; \
		exit $${PIPESTATUS[0]}

# $(call view_step,NAME,COMMAND) runs one session, logged in $(VIEWS)/log
define view_step
	@mkdir -p $(VIEWS)/log
	@echo "$(1): running, log in $(VIEWS)/log/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(VIEWS)/log/$(1).log 2>&1 || { tail -n 20 $(VIEWS)/log/$(1).log; echo "$(1): failed"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s"
endef

# abstract, parasitics and pin order
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pins.txt $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) &: \
		$(VIEW_DB) flow/views.tcl flow/settings.tcl
	$(call view_step,views,$(PNR_CMD) flow/views.tcl)

# timing models
# The models are written from a copy of the functional constraints without the input drivers,
# because a driving cell on a clock port is counted into every arc of the model.
$(VIEWS)/$(DESIGN)_func_model.sdc: constraints/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } skip { skip = /\\$$/; next } { print }' $< > $@

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(VIEWS)/$(DESIGN)_func_model.sdc $(VIEW_DB) \
		flow/timing_model.tcl flow/settings.tcl
	$(call view_step,timing_model_$*,VIEW_CORNER=$* $(PNR_CMD) flow/timing_model.tcl)

# copies
$(VIEWS)/$(DESIGN).v: $(BUILD)/final/$(DESIGN).v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

