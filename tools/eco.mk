# tool commands of the release 1.4 change in metal alone

# synthesis of the patched copy, run inside the copy so that its design.json is read
ECO_SYNTH_CMD = cd $(ECO_SOURCES) && $(SYNTH_EXE) $(CURDIR)/tools/synth.tcl $(abspath $(ECO))/synth

# the router's own command that holds the touched nets to a layer range
ECO_PNR_HOOKS = tools/eco_layers.tcl
