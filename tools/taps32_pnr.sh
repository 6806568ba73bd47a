#!/bin/sh
# tools/taps32_pnr.sh SCRIPT: the router's session on SCRIPT with release 3.0's settings
script="$1"
test -n "$script" || { echo "taps32_pnr.sh: no script given" >&2; exit 2; }
TAPS32_SCRIPT="$script" exec "${PNR_EXE:-laypnr}" -exit -no_splash -no_init -threads "${THREADS:-8}" flow/taps32/run.tcl
