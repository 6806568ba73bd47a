# tool commands of release 2.0

COMPACT_SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl $(COMPACT)/synth

# A stage or check script of release 1.3 runs with release 2.0's settings through the redirect of
# flow/compact/run.tcl. The script is the last word, as for PNR_CMD.
COMPACT_PNR_CMD = tools/compact_pnr.sh
