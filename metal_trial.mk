# trial change in metal alone, on a copy of the final database

METAL_TRIAL = $(BUILD)/metal_trial
METAL_TRIAL_CONFIG = signoff/blff_metal_trial.toml
METAL_TRIAL_CHECKS = frozen routing antenna drc lvs slack

.PHONY: metal-trial metal-trial-signoff

# The stage reads the final database and writes only its own folder. It fails if a cell was added,
# removed or moved, a net other than the edited ones was rerouted, or a violation is left.
$(METAL_TRIAL)/$(DESIGN).odb: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).def flow/metal_trial.tcl $(SETTINGS)
	@mkdir -p $(@D)
	$(call run_stage,metal_trial,METAL_TRIAL_RESULTS=$(BUILD) $(PNR_CMD) flow/metal_trial.tcl)
	@cat $(METAL_TRIAL)/$(DESIGN).trial.txt

$(METAL_TRIAL)/$(DESIGN).def $(METAL_TRIAL)/$(DESIGN).v $(METAL_TRIAL)/$(DESIGN).stream.txt: $(METAL_TRIAL)/$(DESIGN).odb

$(METAL_TRIAL)/$(DESIGN).gds: $(METAL_TRIAL)/$(DESIGN).def $(METAL_TRIAL)/$(DESIGN).stream.txt flow/gds.py
	@echo "metal_trial gds: running, log in $(METAL_TRIAL)/gds.log"
	@$(GDS_CMD) -rd def_file=$(METAL_TRIAL)/$(DESIGN).def -rd gds_file=$@ \
		-rd inputs=$(METAL_TRIAL)/$(DESIGN).stream.txt > $(METAL_TRIAL)/gds.log 2>&1 \
		|| { tail -n 20 $(METAL_TRIAL)/gds.log; echo "metal_trial gds: failed"; exit 1; }

metal-trial: $(METAL_TRIAL)/$(DESIGN).gds

# Each check runs on its own, with its own folder under $(BUILD)/signoff, and every one runs also
# after another has failed. The configuration finds the trial below the same build folder.
metal-trial-signoff: metal-trial
	@status=0; \
	for check in $(METAL_TRIAL_CHECKS); do \
		$(MAKE) --no-print-directory metal-trial-signoff-$$check || status=1; \
	done; \
	exit $$status

metal-trial-signoff-%: SIGNOFF_CONFIG = $(METAL_TRIAL_CONFIG)
metal-trial-signoff-%:
	$(call run_signoff,trial_$*,--only $* -D results=$(BUILD))
