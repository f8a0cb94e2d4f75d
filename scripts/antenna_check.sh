#!/bin/sh
# arguments: deck, layout, top cell, run folder, then options of the report
deck=$1
layout=$2
top=$3
folder=$4
shift 4

if [ ! -f "$deck" ] || [ ! -f "$layout" ]; then
    echo "antenna: no deck at $deck or no layout at $layout"
    exit 2
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
rm -rf "$folder"
mkdir -p "$folder"
folder=$(cd "$folder" && pwd)

# KLayout exits 0 even where it could not write the report, so its log is searched for errors
# as well. The deck reads its rule values from beside itself unless told where they are.
timeout "${ANTENNA_TIMEOUT:-10800}" klayout -b -r "$(realpath "$deck")" \
    -rd drc_json_default="$kit/tech/drc/rule_decks/sg13g2_tech_default.json" \
    -rd drc_json="$kit/python/sg13g2_pycell_lib/sg13g2_tech_mod.json" \
    -rd input="$(realpath "$layout")" -rd topcell="$top" -rd report="$folder/antenna.lyrdb" \
    -rd log="$folder/deck.log" -rd threads="${ANTENNA_THREADS:-4}" > "$folder/klayout.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -q '^ERROR' "$folder/klayout.log"; then
    tail -n 30 "$folder/klayout.log"
    echo "antenna: the deck failed on $layout (exit status $status)"
    exit 2
fi

# 0 for a clean layout, 1 for violations, 2 where the deck could not judge it
python3 "$(dirname "$0")/antenna_report.py" --report "$folder/antenna.lyrdb" --top "$top" \
    --table "$folder/violations.tsv" "$@" > "$folder/report.txt"
status=$?
cat "$folder/report.txt"
exit $status
