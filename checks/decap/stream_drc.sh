#!/bin/bash
# stream one build folder of the flow and run the kit's DRC on it, one thread for each of the six parts
set -euo pipefail
folder=$1
tables=${2:-metal1}
klayout -zz -r flow/gds.py -rd def_file=$folder/blff.def -rd gds_file=$folder/blff.gds -rd inputs=$folder/blff.stream.txt
arguments=(--path=$folder/blff.gds --topcell=blff --mp=6 --density_thr=1 --run_dir=$folder/drc_${tables// /_})
if [ "$tables" = main ]; then
    arguments+=(--disable_extra_rules)
else
    for table in $tables; do
        arguments+=(--table=$table)
    done
fi
status=0
$PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py "${arguments[@]}" || status=$?
for report in $folder/drc_${tables// /_}/*.lyrdb; do
    echo "$report: $(grep -c '<item>' $report) markers"
    grep -A1 '<item>' $report | grep -o "<category>[^<]*</category>" | sort | uniq -c || true
done
exit $status
