#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
folder=${1:-$root/build/signoff/nashik_gnn}
out=${WORST_PATHS_TEST_OUT:-$root/build/checks/worst_paths}
script=$root/scripts/worst_paths.py
for mode in func shift; do
    for corner in SS TT FF; do
        for file in setup.rpt hold.rpt sta.tsv; do
            [ -f "$folder/timing/$mode/$corner/$file" ] \
                || { echo "worst paths test: FAIL $folder has no timing/$mode/$corner/$file"; exit 1; }
        done
    done
done
rm -rf "$out"
mkdir -p "$out"

# COPIES OF THE TIMING FOLDERS
# Each bad copy links the reports of the sign-off run and holds its one broken file as a real file.
copy() {
    local name=$1 mode corner
    for mode in func shift; do
        for corner in SS TT FF; do
            mkdir -p "$out/$name/timing/$mode/$corner"
            for file in setup.rpt hold.rpt sta.tsv; do
                ln -s "$(realpath "$folder/timing/$mode/$corner/$file")" "$out/$name/timing/$mode/$corner/$file"
            done
        done
    done
}

# One copy ends in the worst path, after its arrival, and one after the first seven whole paths.
setup=$folder/timing/func/SS/setup.rpt
worst=$(grep -n 'slack (' "$setup" | sort -k2 -n | head -n 1 | cut -d: -f1)
arrival=$(head -n "$worst" "$setup" | grep -n 'data arrival time' | tail -n 1 | cut -d: -f1)
copy truncated
rm "$out/truncated/timing/func/SS/setup.rpt"
head -n "$arrival" "$setup" > "$out/truncated/timing/func/SS/setup.rpt"
copy cut_between
rm "$out/cut_between/timing/func/SS/setup.rpt"
seventh=$(grep -n 'slack (' "$setup" | sed -n 7p | cut -d: -f1)
head -n $(( seventh + 2 )) "$setup" > "$out/cut_between/timing/func/SS/setup.rpt"

copy missing_corner
rm -r "$out/missing_corner/timing/shift/TT"

copy missing_report
rm "$out/missing_report/timing/shift/FF/hold.rpt"

copy garbled
rm "$out/garbled/timing/func/FF/hold.rpt"
sed '0,/slack (MET)/s//slack (MET/' "$folder/timing/func/FF/hold.rpt" > "$out/garbled/timing/func/FF/hold.rpt"

# The worst path's slack is raised, so the report reads whole but disagrees with sta.tsv's worst slack.
copy altered
rm "$out/altered/timing/func/SS/setup.rpt"
sed -E "${worst}s/-?[0-9]+\.[0-9]+/0.0999/" "$setup" > "$out/altered/timing/func/SS/setup.rpt"

# RUNS
failed=0
if python3 "$script" "$folder" > "$out/good.log" 2>&1 && [ "$(grep -cE '^(func|shift) ' "$out/good.log")" -eq 12 ]; then
    echo "worst paths test: the sign-off folder gives 12 rows"
else
    echo "worst paths test: FAIL on the sign-off folder $folder"
    cat "$out/good.log"
    failed=1
fi
for bad in truncated cut_between missing_corner missing_report garbled altered; do
    if python3 "$script" "$out/$bad" > "$out/$bad.log" 2>&1; then
        echo "worst paths test: FAIL the $bad copy passed"
        failed=1
    else
        echo "worst paths test: the $bad copy fails: $(tail -n 1 "$out/$bad.log")"
    fi
done
[ $failed -eq 0 ] && echo "worst paths test: PASS"
exit $failed
