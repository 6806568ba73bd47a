#!/bin/bash
# checks/grade_cases.sh ROOT OUT: runs ROOT's case generator of a speed grade at the released
# period and at the 150 MHz grade's, and compares what it writes with the committed case sets of
# this project, tests/cases and tests/cases_fast. Prints GRADE CASES PASS or FAIL.
set -u
root=$1
out=$2
rm -rf "$out" && mkdir -p "$out"
status=0
for grade in "7.518 tests/cases released" "6.65 tests/cases_fast fast"; do
    set -- $grade
    period=$1 committed=$2 name=$3
    if ! python3 "$root/tests/grade_cases.py" --period-ns "$period" --out "$out/$name" > "$out/$name.log" 2>&1; then
        echo "$name: the generator stopped at $period ns, log in $out/$name.log"
        tail -n 3 "$out/$name.log"
        status=1
        continue
    fi
    grep -E '^[A-Za-z_ ]+ +[0-9]+ cycles at' "$out/$name.log" | sed "s/^/$name: /"
    if diff -r -x __pycache__ -x gen_cases.py -x README.rst "$committed" "$out/$name" > "$out/$name.diff" 2>&1; then
        echo "$name: $(find "$committed" -type f -name "*.hex" | wc -l) case files at $period ns equal to $committed"
    else
        echo "$name: $(grep -c '^diff\|^Only' "$out/$name.diff") files at $period ns differ from $committed, diff in $out/$name.diff"
        status=1
    fi
done
if [ $status = 0 ]; then echo "GRADE CASES PASS"; else echo "GRADE CASES FAIL"; fi
exit $status
