#!/usr/bin/env bash
# The layout check's spare item after an ECO must fail on a spare list that marks a spare used which
# is still tied, and on one that leaves a used spare unmarked.
set -u
def=${1:-build/eco1/pnr/eco.def}
netlist=${2:-build/eco1/synth/nashik_gnn.v}
spares=${3:-build/eco1/pnr/spares.txt}
out=${SPARE_TEST_OUT:-build/eco1/checks/used_spares}
mkdir -p "$out"
for path in "$def" "$netlist" "$spares"; do
    [[ -f $path ]] || { echo "used_spares: FAIL, $path is missing"; exit 1; }
done

# BAD LISTS
used=$(awk '$6 == "used" {print $1; exit}' "$spares")
region=$(sed -E 's/^(spare_[0-9]+_[0-9]+)_.*/\1/' <<< "$used")
free=$(awk -v region="${region}_" 'index($1, region) == 1 && NF == 5 && $2 !~ /^TIELO/ {print $1; exit}' "$spares")
if [[ -z $used || -z $free ]]; then
    echo "used_spares: FAIL, $spares marks no used spare beside a free one"
    exit 1
fi
awk -v name="$free" '$1 == name {$0 = $0 " used"} {print}' "$spares" > "$out/extra_used.txt"
awk -v name="$used" '$1 == name {NF = 5} {print}' "$spares" > "$out/unmarked.txt"

status=0
python3 scripts/check_layout.py --def "$def" --netlist "$netlist" --utilization 52 70 --spares "$spares" > "$out/as_built.log" 2>&1
if [[ $? -ne 0 ]] || ! grep -q "^PASS spares" "$out/as_built.log"; then
    echo "used_spares: FAIL, the layout does not pass with its own list (see $out/as_built.log)"
    status=1
fi
for bad in extra_used unmarked; do
    python3 scripts/check_layout.py --def "$def" --netlist "$netlist" --utilization 52 70 --spares "$out/$bad.txt" \
        > "$out/$bad.log" 2>&1
    if [[ $? -eq 0 ]] || ! grep -q "^FAIL spares" "$out/$bad.log"; then
        echo "used_spares: FAIL, the check passed the list $bad (spares $free and $used)"
        status=1
    fi
done
grep -h "spares" "$out/as_built.log" "$out/extra_used.log" "$out/unmarked.log"
[[ $status -eq 0 ]] && echo "used_spares: PASS, the check fails on a list with $free marked used and one with $used unmarked"
exit $status
