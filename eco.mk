# release 1.4: turn overrun flag, made in metal alone on release 1.3's final database

ECO = $(BUILD)/eco
ECO_SOURCES = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_CONFIG = signoff/blff_eco.toml
ECO_COPIED = rtl tb tests model design.json constraints

.PHONY: eco-sources eco-synth

# Release 1.4's copy is release 1.3's with the patches applied again.
$(ECO_SOURCES)/inputs.sha256: $(ECO_PATCHES) $(RELEASE_1_3_SOURCES)/sources.sha256 FORCE
	$(hash_inputs)

$(ECO_SOURCES)/patched.txt: $(ECO_SOURCES)/inputs.sha256
	@rm -rf $(addprefix $(ECO_SOURCES)/,$(ECO_COPIED))
	@cp -r $(addprefix $(RELEASE_1_3_SOURCES)/,$(ECO_COPIED)) $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d $(ECO_SOURCES) --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO_SOURCES) -name '*.orig' -o -name '*.rej' | grep . && { echo "eco: patch left rejects"; exit 1; } || true
	@echo "$(ECO_PATCHES)" > $@
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCES)"

$(addprefix $(ECO_SOURCES)/,$(RTL_SOURCES) design.json $(SDC)): $(ECO_SOURCES)/patched.txt

# The head holds release 1.4, so the patched copy must equal its files byte for byte. Point
# FOLD_COPY at another copy to see the check fail.
FOLD_FOLDERS = rtl tb model tests
FOLD_COPY ?= $(ECO_SOURCES)

.PHONY: check-fold check-fold-fault
check-fold: $(if $(filter command line,$(origin FOLD_COPY)),,$(ECO_SOURCES)/patched.txt)
	@mkdir -p $(ECO)/checks
	@status=0; \
	for folder in $(FOLD_FOLDERS); do \
		diff -r -q -x __pycache__ $$folder $(FOLD_COPY)/$$folder || status=1; \
	done > $(ECO)/checks/fold.diff 2>&1; \
	if [ $$status = 0 ]; then echo "FOLD PASS: $(FOLD_COPY) equals the head's $(FOLD_FOLDERS)"; \
	else cat $(ECO)/checks/fold.diff; echo "FOLD FAIL: $(FOLD_COPY) differs from the head's files"; fi; \
	exit $$status

# a copy of the patched copy with one byte changed, which the check must fail
check-fold-fault: $(ECO_SOURCES)/patched.txt
	@rm -rf $(ECO)/checks/fold_fault && mkdir -p $(ECO)/checks/fold_fault
	@cp -r $(addprefix $(ECO_SOURCES)/,$(FOLD_FOLDERS)) $(ECO)/checks/fold_fault/
	@sed -i '1s/^./#/' $(ECO)/checks/fold_fault/rtl/turn_corr.sv
	@! cmp -s $(ECO_SOURCES)/rtl/turn_corr.sv $(ECO)/checks/fold_fault/rtl/turn_corr.sv \
		|| { echo "check-fold-fault: the byte was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory check-fold FOLD_COPY=$(ECO)/checks/fold_fault; then \
		echo "FOLD FAULT FAIL: the check passed a copy with one changed byte"; exit 1; \
	else echo "FOLD FAULT PASS: the copy with one changed byte fails the check"; fi

eco-sources: $(ECO_SOURCES)/patched.txt

# synthesis of the patched RTL, the reference of the equivalence checks
$(ECO)/synth/inputs.sha256: $(addprefix $(ECO_SOURCES)/,$(RTL_SOURCES) design.json $(SDC)) $(SYNTH_SCRIPTS) \
		tools/flow.mk FORCE | check-fold
	$(hash_inputs)

$(ECO)/synth/$(DESIGN).v: $(ECO)/synth/inputs.sha256
	@echo "eco synth: running, log in $(@D)/synth.log"
	@($(ECO_SYNTH_CMD)) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; echo "eco synth: failed"; exit 1; }

eco-synth: $(ECO)/synth/$(DESIGN).v

# The change starts from release 1.3's final database as make rebuilds it, and stops unless its DEF
# has release 1.3's checksum.
$(ECO)/final/inputs.sha256: $(BUILD)/final/inputs.sha256 eco/release_1_3.md5 flow/eco.tcl $(ECO_PNR_HOOKS) $(SETTINGS) FORCE \
		| $(BUILD)/final/$(DESIGN).odb check-fold
	$(hash_inputs)

$(ECO)/final/$(DESIGN).odb: $(ECO)/final/inputs.sha256
	@sed 's| build/| $(BUILD)/|' eco/release_1_3.md5 | md5sum --quiet -c - \
		|| { echo "eco: $(BUILD)/final/$(DESIGN).def is not release 1.3's layout"; exit 1; }
	@echo "eco: running, log in $(@D)/eco.log"
	@start=$$(date +%s); \
	ECO_HOOKS=$(ECO_PNR_HOOKS) $(PNR_CMD) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -n 20 $(@D)/eco.log; echo "eco: failed"; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" | tee $(@D)/elapsed.txt
	@cat $(@D)/$(DESIGN).eco.txt

$(ECO)/final/$(DESIGN).def $(ECO)/final/$(DESIGN).v $(ECO)/final/$(DESIGN).stream.txt $(ECO)/final/$(DESIGN).spares_used.txt: $(ECO)/final/$(DESIGN).odb

$(ECO)/final/$(DESIGN).gds: $(ECO)/final/$(DESIGN).def $(ECO)/final/$(DESIGN).stream.txt flow/gds.py
	@echo "eco gds: running, log in $(@D)/gds.log"
	@$(GDS_CMD) -rd def_file=$< -rd gds_file=$@ -rd inputs=$(@D)/$(DESIGN).stream.txt > $(@D)/gds.log 2>&1 \
		|| { tail -n 20 $(@D)/gds.log; echo "eco gds: failed"; exit 1; }

.PHONY: eco eco-gds
eco: $(ECO)/final/$(DESIGN).odb
eco-gds: $(ECO)/final/$(DESIGN).gds

# sign-off of the change
eco-signoff-full: SIGNOFF_CONFIG = $(ECO_CONFIG)
eco-signoff-full:
	$(call run_signoff,eco,$(SIGNOFF_ARGS))

# The own checks read the changed layout and netlist, the spares in use and the patched RTL. The
# outline is the floorplan's, which the change keeps.
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_CHECK_VARS = CHECK_DEF=$(ECO)/final/$(DESIGN).def CHECK_NETLIST=$(ECO)/final/$(DESIGN).v \
	CHECKS_DIR=$(ECO)/checks CHECK_SPARES_USED=$(ECO)/final/$(DESIGN).spares_used.txt \
	CHECK_SPEF_DIRS="$(BUILD)/signoff/eco/parasitics" CHECK_RTL="$(ECO_RTL)"

.PHONY: eco-checks
eco-checks: eco-gds
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory check-masks MASK_BASE_GDS=$(BUILD)/final/$(DESIGN).gds \
		MASK_NEW_GDS=$(ECO)/final/$(DESIGN).gds MASK_DIR=$(ECO)/checks || status=1; \
	exit $$status

# The checks written for this change, each on the bad inputs that it must fail: the spare check
# on faulty layouts and lists, the mask comparison on a moved cell, the unit test on a clear that
# wins over an event and the fold check on a copy with one changed byte.
.PHONY: eco-faults
eco-faults: eco-gds
	@status=0; \
	$(MAKE) --no-print-directory check-spares-faults CHECKS_DIR=$(ECO)/checks || status=1; \
	$(MAKE) --no-print-directory check-masks-fault MASK_DIR=$(ECO)/checks || status=1; \
	$(MAKE) --no-print-directory unit-flags_overrun-fault || status=1; \
	$(MAKE) --no-print-directory check-fold-fault || status=1; \
	exit $$status

# pictures: the routed layout, and the spares in use with the touched nets over the base layout
$(ECO)/final/$(DESIGN)_routed.png: $(ECO)/final/$(DESIGN).def flow/picture.tcl $(SETTINGS)
	@echo "eco picture: log in $(@D)/picture.log"
	@PICTURE_DEF=$< PICTURE_FILE=$@ $(IMAGE_CMD) flow/picture.tcl > $(@D)/picture.log 2>&1 \
		|| { tail -n 20 $(@D)/picture.log; exit 1; }

$(ECO)/final/$(DESIGN)_change.png: $(ECO)/final/$(DESIGN).def $(ECO)/final/$(DESIGN).spares_used.txt flow/picture_eco.py
	$(PYTHON_EXE) flow/picture_eco.py $< $(@D)/$(DESIGN).spares_used.txt $(@D)/$(DESIGN).eco.txt $@ \
		$$(awk '$$1 == "lef_files" {$$1 = ""; print}' $(@D)/$(DESIGN).stream.txt)

.PHONY: eco-pictures
eco-pictures: $(ECO)/final/$(DESIGN)_routed.png $(ECO)/final/$(DESIGN)_change.png
