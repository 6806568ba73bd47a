# tool commands of release 2.1

# synthesis of release 2.1's copy of the sources, run inside it so that the copy's design
# description and constraints are read
FAST_SYNTH_CMD = (cd $(FAST_SOURCES) && $(SYNTH_EXE) $(CURDIR)/tools/synth.tcl $(abspath $(FAST))/synth)

# A stage or check script runs with release 2.1's settings through the redirect of
# flow/fast/run.tcl. The script is the last word, as for PNR_CMD.
FAST_PNR_CMD = tools/fast_pnr.sh
