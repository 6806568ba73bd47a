# synthesis, place and route, and the picture

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
IMAGE_EXE ?= openroad

SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl $(BUILD)/synth

# release 1.3's synthesis, run inside its copy of the sources so that the copy's design.json and
# constraints are read
RELEASE_1_3_SYNTH_CMD = (cd $(RELEASE_1_3_SOURCES) && $(SYNTH_EXE) $(CURDIR)/tools/synth.tcl $(abspath $(BUILD))/synth)

SYNTH_SCRIPTS = tools/synth.tcl $(wildcard tools/design.tcl)
PNR_CMD = $(PNR_EXE) -exit -no_splash -no_init -threads $(THREADS)
IMAGE_CMD = QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -exit -no_splash -no_init -threads $(THREADS)

# the equivalence check takes the scan-stitched netlist of the CI flow
EQCHECK_NETLIST = $(BUILD)/scan_stitch/$(DESIGN).v

# the simulator, for the own checks
SIM_EXE ?= poppy
SIM_RUN = $(SIM_EXE) sim --seed 1 --threads 4 -nospecify --top $(1) -f $(2)

# tools that the flow and the checks call, for the test command to look for
.PHONY: tools-present
tools-present:
	@missing=0; \
	for tool in signoff $(SYNTH_EXE) $(PNR_EXE) $(IMAGE_EXE) $(SIM_EXE) eqcheck verilator sby yosys taskset sta klayout; do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; missing=1; }; \
	done; \
	exit $$missing
