#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
folder=${1:-$root/build/signoff/nashik_gnn_eco1}
netlist=${2:-$root/build/eco1/pnr/eco.v}
out=${POWER_SPLIT_TEST_OUT:-$root/build/checks/power_split}
script=$root/scripts/power_split.py
for file in power/instances.tsv activity/activity.tcl report.json; do
    [ -f "$folder/$file" ] || { echo "power split test: FAIL $folder has no $file"; exit 1; }
done
[ -f "$netlist" ] || { echo "power split test: FAIL no netlist $netlist"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# COPIES OF THE RUN FOLDER
# Each bad copy links the sign-off run's files and holds its one broken file as a real file.
copy() {
    local name=$1 file
    mkdir -p "$out/$name/power" "$out/$name/activity"
    for file in power/instances.tsv activity/activity.tcl report.json "$folder"/power/macro*.lib; do
        file=${file#"$folder"/}
        ln -s "$(realpath "$folder/$file")" "$out/$name/$file"
    done
}

# The weight macro's row is cut in half.
copy cut_row
rm "$out/cut_row/power/instances.tsv"
row=$(grep -n $'^u_weight_memory.u_macro\t' "$folder/power/instances.tsv" | cut -d: -f1)
awk -v row="$row" 'NR == row { print substr($0, 1, int(length($0) / 2)); next } { print }' \
    "$folder/power/instances.tsv" > "$out/cut_row/power/instances.tsv"

copy no_clock_activity
rm "$out/no_clock_activity/activity/activity.tcl"
grep -vF 'u_weight_memory.u_macro.clk)"' "$folder/activity/activity.tcl" > "$out/no_clock_activity/activity/activity.tcl"

copy garbled_activity
rm "$out/garbled_activity/activity/activity.tcl"
sed '100s/{\([^ ]*\) /{\1, /' "$folder/activity/activity.tcl" > "$out/garbled_activity/activity/activity.tcl"

copy no_activity
rm "$out/no_activity/activity/activity.tcl"

# The sign-off figure is raised by 1 mW, so the table no longer adds up to it.
copy changed_total
rm "$out/changed_total/report.json"
python3 - "$folder/report.json" "$out/changed_total/report.json" <<'PYTHON'
import json
import sys
report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] += 1.0
json.dump(report, open(sys.argv[2], "w"))
PYTHON

# RUNS
failed=0
if python3 "$script" "$folder" --netlist "$netlist" --csv "$out/good.csv" > "$out/good.log" 2>&1 \
    && grep -q '^sign-off power_mw' "$out/good.log" \
    && [ "$(grep -cE '^(node banks|accumulator banks|edge banks|weight memory) ' "$out/good.log")" -eq 4 ] \
    && grep -q '^duty,weight memory,mean,clk,' "$out/good.csv"; then
    echo "power split test: the sign-off folder adds up: $(grep -E '^(total|sign-off power_mw) ' "$out/good.log" | tr -s ' ' | paste -sd ' ')"
else
    echo "power split test: FAIL on the sign-off folder $folder"
    tail -n 5 "$out/good.log"
    failed=1
fi

# Each copy must fail, and for its own reason.
while read -r bad reason; do
    if python3 "$script" "$out/$bad" --netlist "$netlist" > "$out/$bad.log" 2>&1; then
        echo "power split test: FAIL the $bad copy passed"
        failed=1
    elif ! tail -n 1 "$out/$bad.log" | grep -q -- "$reason"; then
        echo "power split test: FAIL the $bad copy failed for another reason: $(tail -n 1 "$out/$bad.log")"
        failed=1
    else
        echo "power split test: the $bad copy fails: $(tail -n 1 "$out/$bad.log")"
    fi
done <<'CASES'
cut_row instances.tsv:[0-9]*: can't parse
no_clock_activity macro clock pin u_weight_memory.u_macro.clk has no activity
garbled_activity activity.tcl:100: can't parse
no_activity activity.tcl: No such file
changed_total not the sign-off's
CASES
[ $failed -eq 0 ] && echo "power split test: PASS"
exit $failed
