#!/bin/bash
# checks/taps32_cases.sh ROOT OUT: ROOT's case generator at 24 and 32 taps against tests/cases and
# tests/cases_taps32. Prints TAPS32 CASES PASS or FAIL.
set -u
root=$1
out=$2
rm -rf "$out" && mkdir -p "$out"
status=0
for count in "24 tests/cases released" "32 tests/cases_taps32 taps32"; do
    set -- $count
    taps=$1 committed=$2 name=$3
    if [ ! -d "$committed" ]; then
        echo "$name: $committed is missing"
        status=1
        continue
    fi
    if ! python3 "$root/tests/taps32_cases.py" --taps "$taps" --out "$out/$name" > "$out/$name.log" 2>&1; then
        echo "$name: the generator stopped at $taps taps, log in $out/$name.log"
        tail -n 3 "$out/$name.log"
        status=1
        continue
    fi
    grep -E '^[a-z ]+ +[0-9a-fx]+ at 24 taps -> ' "$out/$name.log" | sed "s/^/$name: /"
    if diff -r -x __pycache__ -x gen_cases.py -x README.rst "$committed" "$out/$name" > "$out/$name.diff" 2>&1; then
        echo "$name: $(find "$committed" -type f -name "*.hex" | wc -l) case files at $taps taps equal to $committed"
    else
        echo "$name: $(grep -c '^diff\|^Only' "$out/$name.diff") files at $taps taps differ from $committed, diff in $out/$name.diff"
        status=1
    fi
done
if [ $status = 0 ]; then echo "TAPS32 CASES PASS"; else echo "TAPS32 CASES FAIL"; fi
exit $status
