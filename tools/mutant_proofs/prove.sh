#!/bin/bash
# tools/mutant_proofs/prove.sh CHANGE WORK, run from the project root
set -uo pipefail

change=$1
work=$(realpath -m "$2")
threads=${MUTANT_PROOF_THREADS:-2}
wall=${MUTANT_PROOF_WALL_S:-300}

# eqcheck runs more busy threads than its key asks for, so it is held to as many processors.
pin=
if [ -n "${MUTANT_PROOF_CPUS:-}" ]; then
    pin="taskset -c $MUTANT_PROOF_CPUS"
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
)
library_list=$(printf "'%s', " "${libraries[@]}")
library_options=$(printf -- '--lib %s ' "${libraries[@]}")

rm -rf "$work"
mkdir -p "$work/golden" "$work/changed"
start=$(date +%s.%N)

finish() {
    echo "$1" > "$work/verdict"
    echo "$(date +%s.%N) $start" | awk '{ printf "%.1f\n", $1 - $2 }' > "$work/seconds"
    exit 0
}

# step LOG COMMAND..: runs a step into its log, and ends the proof if it fails
step() {
    local log=$1
    shift
    "$@" > "$work/$log" 2>&1 || finish "FAILED $log: $(grep -m 1 -E 'ERROR|Error|error' "$work/$log" || tail -n 1 "$work/$log")"
}

# the change and the top that masks the outputs
step prepare.log python3 checks/mutant_proofs/prove.py prepare "$change" "$work"
. "$work/proof.env"
parameters=()
for parameter in $PARAMETERS; do parameters+=(-G "$parameter"); done
step ports.log gatesyn ports --threads 2 --top "$UNIT" "${parameters[@]}" -o "$work/ports.json" $(grep -v proof_top.sv "$work/golden.files")
step wrap.log python3 checks/mutant_proofs/prove.py wrap "$change" "$work"

# the unit as written and the changed unit as word-level references, the changed one also as a netlist
step golden.log gatesyn ref --threads 2 --top proof_top $library_options -o "$work/golden/unit.v" \
    --findings "$work/golden/unit.findings" $(cat "$work/golden.files")
step changed.log gatesyn ref --threads 2 --top proof_top $library_options -o "$work/changed/unit.v" \
    --findings "$work/changed/unit.findings" $(cat "$work/changed.files")
if [ -n "$FLOPS" ]; then
    step drop_reset.log python3 tools/mutant_proofs/drop_reset.py reference "$work/changed/unit.v" $FLOPS
fi

# Where eqcheck gave no answer, SymbiYosys compares the two references instead.
name=$(basename "$change" .change)
if [[ " ${MUTANT_PROOF_SYMBIYOSYS:-} " == *" $name "* ]]; then
    check_start=$(date +%s.%N)
    verdict=$(python3 tools/mutant_proofs/symbiyosys.py "$work" --unit "$UNIT" --clock "$CLOCK" \
        --reset "$RESET" --timeout "$wall" 2> "$work/symbiyosys.log")
    echo "$(date +%s.%N) $check_start" | awk '{ printf "%.1f\n", $1 - $2 }' > "$work/check_seconds"
    finish "${verdict:-FAILED symbiyosys.py ended without a verdict} (SymbiYosys)"
fi

step netlist.log gatesyn tools/mutant_proofs/netlist.tcl "$work/changed/net.v" "$work/changed.files" "$RESET"
if [ -n "$FLOPS" ]; then
    step drop_reset_netlist.log python3 tools/mutant_proofs/drop_reset.py netlist "$work/changed/net.v" $FLOPS
fi

# job GOLDEN NAME KEY.. writes the job file NAME.yaml against the changed netlist
job() {
    local golden=$1 name=$2
    shift 2
    {
        echo "input_paths:"
        echo "  - ['$golden', '${golden}.boxes']"
        echo "  - ['changed/net.v', 'changed/unit.v.boxes']"
        echo "verilog_design1_top: 'proof_top'"
        echo "verilog_design2_top: 'proof_top'"
        echo "liberty_files: [${library_list%, }]"
        echo "coarse_cells: true"
        echo "golden_x: free"
        echo "clock: [$CLOCK]"
        printf '%s\n' "$@"
        echo "threads: $threads"
        echo "budget_wall_s: $wall"
        echo "report_json: $name/report.json"
        echo "log_file: $name/eqcheck.log"
        echo "trace_vcd: $name/difference.vcd"
    } > "$work/$name.yaml"
    mkdir -p "$work/$name"
}

# The netlist is first proved equal to the changed reference, as any netlist to its RTL, which
# shows that synthesis and the changed flops built the changed unit.
job changed/unit.v netlist "mode: replace" "hints: ['changed/stages']"
(cd "$work" && timeout $((wall + 60)) $pin eqcheck --config netlist.yaml > netlist_check.log 2>&1)
status=$?
[ $status -eq 0 ] || finish "FAILED the netlist is not the changed unit (exit $status, netlist_check.log)"

# The unit as written against the changed unit, both from a reset of one clock edge, with the
# reset free afterwards. A flop whose reset was removed powers up free, and flops without a reset
# in both copies power up alike.
job golden/unit.v reset "mode: reset" "reset: {$RESET: 0}" "reset_cycles: 1"
check_start=$(date +%s.%N)
(cd "$work" && timeout $((wall + 60)) $pin eqcheck --config reset.yaml > reset.log 2>&1)
status=$?
echo "$(date +%s.%N) $check_start" | awk '{ printf "%.1f\n", $1 - $2 }' > "$work/check_seconds"
case $status in
    0) finish "PROVED" ;;
    1) finish "FAILED not equivalent, difference in reset/difference.vcd" ;;
    2) finish "FAILED no answer within ${wall} s" ;;
    124) finish "FAILED no end within $((wall + 60)) s" ;;
    *) finish "FAILED the check did not run (exit $status, reset.log)" ;;
esac
