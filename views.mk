# hand-off views from the final database

VIEW_RESULTS ?= $(BUILD)
VIEWS = $(VIEW_RESULTS)/views
VIEW_WORK = $(VIEW_RESULTS)/views_work
VIEW_DB = $(VIEW_RESULTS)/final/$(DESIGN).odb
VIEW_GDS ?= $(VIEW_RESULTS)/final/$(DESIGN).gds
VIEW_CORNERS = slow fast
VIEW_SCALE_slow = 1.12
VIEW_SCALE_fast = 0.88
VIEW_FILES = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pins.txt \
	$(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef)

.PHONY: views lef-check model-changes release-reference

# The views are checked against the netlist and the die on every call, the corner parasitics
# against the nominal extraction and the timing models against flat timing. Every check runs, and
# any failure fails the target.
views: $(VIEW_FILES) $(VIEW_RESULTS)/final/$(DESIGN).def
	@mkdir -p $(VIEWS)/log
	@status=0; \
	tclsh flow/check_views.tcl $(DESIGN) $(VIEWS) $(VIEW_RESULTS)/final/$(DESIGN).def > $(VIEWS)/log/check_views.rpt || status=1; \
	cat $(VIEWS)/log/check_views.rpt; \
	python3 flow/spef_corners.py check $(VIEW_WORK)/$(DESIGN)_nominal.spef \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef $(VIEW_SCALE_$(corner))) \
		> $(VIEWS)/log/check_spef.rpt || status=1; \
	cat $(VIEWS)/log/check_spef.rpt; \
	$(MAKE) --no-print-directory models || status=1; \
	$(MAKE) --no-print-directory lef-check model-changes || status=1; \
	exit $$status

# Release 1.4 keeps the outline, pins and pin order of release 1.3, and its timing models are set
# against release 1.3's, as release 1.3's were against release 1.2's. The references in
# reference/release_1_3 and reference/release_1_2 are written by `make release-reference` from the
# views of each release, built at its release commit.
REFERENCE_RELEASE = 1.3
REFERENCE_COMMIT = 313deb7
REFERENCE = reference/release_$(subst .,_,$(REFERENCE_RELEASE))
REFERENCE_BUILD = $(BUILD)/release_$(subst .,_,$(REFERENCE_RELEASE))

# the arcs of the models that moved against the reference release's, with the same view constraints
model-changes: models
	@for corner in $(VIEW_CORNERS); do \
		python3 flow/model_changes.py $$corner $(REFERENCE)/models_$${corner}.txt \
			$(VIEWS)/log/models_model_$${corner}_view.txt > $(VIEWS)/log/model_changes_$$corner.rpt || exit 1; \
		tail -n 1 $(VIEWS)/log/model_changes_$$corner.rpt; \
	done

lef-check: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pins.txt
	@mkdir -p $(VIEWS)/log
	@python3 flow/lef_pins.py $(VIEWS)/$(DESIGN).lef > $(VIEWS)/log/lef_pins.txt
	@status=0; \
	if diff $(REFERENCE)/lef_pins.txt $(VIEWS)/log/lef_pins.txt > $(VIEWS)/log/lef_pins.diff; then \
		echo "LEF PASS: outline and pins equal to those of release $(REFERENCE_RELEASE)"; \
	else \
		echo "LEF FAIL: outline or pins differ from those of release $(REFERENCE_RELEASE), see $(VIEWS)/log/lef_pins.diff"; status=1; \
	fi; \
	if diff $(REFERENCE)/pins.txt $(VIEWS)/$(DESIGN)_pins.txt > $(VIEWS)/log/pins.diff; then \
		echo "PIN ORDER PASS: equal to that of release $(REFERENCE_RELEASE)"; \
	else \
		echo "PIN ORDER FAIL: differs from that of release $(REFERENCE_RELEASE), see $(VIEWS)/log/pins.diff"; status=1; \
	fi; \
	exit $$status

# Needs the history of the repository. The release's tree is built with its own settings, so none of
# this call's variables reach it. A release whose views are not those of `make views` names its
# own target and results folder, as release 2.0 does with compact-views and build/compact.
REFERENCE_VIEWS_TARGET ?= views
REFERENCE_RESULTS ?= build

release-reference:
	rm -rf $(REFERENCE_BUILD) && mkdir -p $(REFERENCE_BUILD) $(REFERENCE)
	git clone -q --no-checkout . $(REFERENCE_BUILD)/tree && git -C $(REFERENCE_BUILD)/tree checkout -q $(REFERENCE_COMMIT)
	env -u MAKEFLAGS -u MFLAGS $(MAKE) -C $(REFERENCE_BUILD)/tree THREADS=$(THREADS) $(REFERENCE_VIEWS_TARGET) \
		> $(REFERENCE_BUILD)/views.log 2>&1 || { tail -n 20 $(REFERENCE_BUILD)/views.log; exit 1; }
	python3 flow/lef_pins.py $(REFERENCE_BUILD)/tree/$(REFERENCE_RESULTS)/views/$(DESIGN).lef > $(REFERENCE)/lef_pins.txt
	cp $(REFERENCE_BUILD)/tree/$(REFERENCE_RESULTS)/views/$(DESIGN)_pins.txt $(REFERENCE)/pins.txt
	for corner in $(VIEW_CORNERS); do \
		grep -v '^#' $(REFERENCE_BUILD)/tree/$(REFERENCE_RESULTS)/views/log/models_model_$${corner}_view.txt > $(REFERENCE)/models_$${corner}.txt; \
	done
	md5sum $(REFERENCE_BUILD)/tree/$(REFERENCE_RESULTS)/final/$(DESIGN).def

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
	$(call view_step,views,VIEW_RESULTS=$(VIEW_RESULTS) $(PNR_CMD) flow/views.tcl)

# corner parasitics, scaled in a standard unit
$(VIEWS)/$(DESIGN)_%.spef: $(VIEW_WORK)/$(DESIGN)_nominal.spef flow/spef_corners.py
	python3 flow/spef_corners.py scale $< $@ $(VIEW_SCALE_$*)

# stand-alone constraints
# The port budgets are resolved on the routed layout at every corner, so that the chip reads the
# constraints without sign-off's procedures.
$(VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc flow/view_sdc.tcl flow/settings.tcl $(VIEW_DB) \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
	$(call view_step,view_sdc_$*,VIEW_RESULTS=$(VIEW_RESULTS) VIEW_MODE=$* $(PNR_CMD) flow/view_sdc.tcl)

# timing models
# The models are written from a copy of the functional view constraints without the input drivers,
# because a driving cell on a clock port is counted into every arc of the model.
$(VIEW_WORK)/$(DESIGN)_func_model.sdc: $(VIEWS)/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } skip { skip = /\\$$/; next } { print }' $< > $@

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(VIEW_WORK)/$(DESIGN)_func_model.sdc $(VIEW_DB) \
		flow/timing_model.tcl flow/settings.tcl
	$(call view_step,timing_model_$*,VIEW_RESULTS=$(VIEW_RESULTS) VIEW_CORNER=$* $(PNR_CMD) flow/timing_model.tcl)

# copies
$(VIEWS)/$(DESIGN).v: $(VIEW_RESULTS)/final/$(DESIGN).v
	@mkdir -p $(@D)
	cp $< $@

# The GDS is copied whenever it differs, since a release may deliver the filled one.
$(VIEWS)/$(DESIGN).gds: $(VIEW_GDS) FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@ && echo "views: $@ from $<"; }

# timing models against flat timing
# Each corner is timed flat from the netlist and its SPEF, and on the model cell, with the same
# port constraints: once with the view constraints and once as the models were written, without
# input drivers. Point MODEL_VIEWS elsewhere to compare other views.
MODEL_VIEWS ?= $(VIEWS)
MODEL_LOG = $(VIEWS)/log
MODEL_SDC_view = $(MODEL_VIEWS)/$(DESIGN)_func.sdc
MODEL_SDC_written = $(VIEW_WORK)/$(DESIGN)_func_model.sdc
# The model gives each port's wire as a lumped pin capacitance, so an input driver sees no shielding
# behind it. The register port pins have up to 0.13 pF of wire ahead of their first cell, and
# their arcs differ by up to 25 ps under the view constraints for that reason alone.
MODEL_ALLOW_view = --allow 'reg_*=30' --allow 'cfg_clk=30'
MODEL_ALLOW_written =
MODEL_RUNS = $(foreach corner,$(VIEW_CORNERS),$(foreach sdc,view written,$(corner)_$(sdc)))

.PHONY: models

models: $(foreach run,$(MODEL_RUNS),$(MODEL_LOG)/models_flat_$(run).txt $(MODEL_LOG)/models_model_$(run).txt)
	@status=0; \
	for run in $(MODEL_RUNS); do \
		corner=$${run%_*}; sdc=$${run#*_}; \
		allow="$(MODEL_ALLOW_view)"; [ $$sdc = written ] && allow="$(MODEL_ALLOW_written)"; \
		eval python3 flow/compare_models.py $$allow $$corner $(MODEL_LOG)/models_flat_$$run.txt \
			$(MODEL_LOG)/models_model_$$run.txt > $(MODEL_LOG)/models_$$run.rpt || status=1; \
		echo "$$sdc constraints: $$(tail -n 1 $(MODEL_LOG)/models_$$run.rpt)"; \
	done; \
	exit $$status

# $(call model_rule,SIDE,SDC) times one side for each corner with one set of constraints
define model_rule
$(MODEL_LOG)/models_$(1)_%_$(2).txt: $(MODEL_VIEWS)/$(DESIGN).v $(MODEL_VIEWS)/$(DESIGN)_%.spef \
		$(MODEL_VIEWS)/$(DESIGN)_%.lib $(MODEL_SDC_$(2)) flow/compare_models.tcl flow/settings.tcl
	$$(call view_step,models_$(1)_$$*_$(2),MODEL_SIDE=$(1) MODEL_CORNER=$$* MODEL_VIEWS=$(MODEL_VIEWS) \
		MODEL_SDC=$(MODEL_SDC_$(2)) MODEL_OUTPUT=$$@ $(PNR_CMD) flow/compare_models.tcl)
endef
$(foreach side,flat model,$(foreach sdc,view written,$(eval $(call model_rule,$(side),$(sdc)))))
