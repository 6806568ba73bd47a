# release 1.4: turn overrun flag, made in metal alone on release 1.3's final database

ECO = $(BUILD)/eco
ECO_SOURCES = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_CONFIG = signoff/blff_eco.toml
ECO_COPIED = rtl tb tests model design.json constraints

.PHONY: eco-sources eco-synth

# patched copy of the RTL, testbench, cases and model
$(ECO_SOURCES)/inputs.sha256: $(ECO_PATCHES) $(RTL_SOURCES) $(shell find tb tests model constraints -type f) design.json FORCE
	$(hash_inputs)

$(ECO_SOURCES)/patched.txt: $(ECO_SOURCES)/inputs.sha256
	@rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/tests $(ECO_SOURCES)/model $(ECO_SOURCES)/constraints
	@cp -r $(ECO_COPIED) $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d $(ECO_SOURCES) --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO_SOURCES) -name '*.orig' -o -name '*.rej' | grep . && { echo "eco: patch left rejects"; exit 1; } || true
	@echo "$(ECO_PATCHES)" > $@
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCES)"

eco-sources: $(ECO_SOURCES)/patched.txt

# synthesis of the patched RTL, the reference of the equivalence checks
$(ECO)/synth/inputs.sha256: $(ECO_SOURCES)/patched.txt $(SYNTH_SCRIPTS) tools/flow.mk FORCE
	$(hash_inputs)

$(ECO)/synth/$(DESIGN).v: $(ECO)/synth/inputs.sha256
	@echo "eco synth: running, log in $(@D)/synth.log"
	@($(ECO_SYNTH_CMD)) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; echo "eco synth: failed"; exit 1; }

eco-synth: $(ECO)/synth/$(DESIGN).v
