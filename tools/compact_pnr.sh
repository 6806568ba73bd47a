#!/bin/sh
# tools/compact_pnr.sh SCRIPT: the router's session on SCRIPT with release 2.0's settings
script="$1"
test -n "$script" || { echo "compact_pnr.sh: no script given" >&2; exit 2; }
COMPACT_SCRIPT="$script" exec "${PNR_EXE:-laypnr}" -exit -no_splash -no_init -threads "${THREADS:-8}" flow/compact/run.tcl
