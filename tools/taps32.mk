# tool commands of release 3.0

# synthesis of release 3.0's copy of the sources, run inside it so that the copy's design
# description and constraints are read
TAPS32_SYNTH_CMD = (cd $(TAPS32_SOURCES) && $(SYNTH_EXE) $(CURDIR)/tools/synth.tcl $(abspath $(TAPS32))/synth)

# A stage or check script runs with release 3.0's settings through flow/taps32/run.tcl. The script
# is the last word, as for PNR_CMD.
TAPS32_PNR_CMD = tools/taps32_pnr.sh
