#!/bin/sh
# tools/fast_pnr.sh SCRIPT: the router's session on SCRIPT with release 2.1's settings
script="$1"
test -n "$script" || { echo "fast_pnr.sh: no script given" >&2; exit 2; }
FAST_SCRIPT="$script" exec "${PNR_EXE:-laypnr}" -exit -no_splash -no_init -threads "${THREADS:-8}" flow/fast/run.tcl
