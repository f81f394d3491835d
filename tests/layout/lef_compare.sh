#!/usr/bin/env bash
# The LEF comparison's own test: it must pass on the committed 1.2 abstract against 1.0's, and fail
# on copies of the 1.2 abstract with one pin shape moved and with the outline one row taller.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
reference=$root/views/nashik_gnn.lef
grade=$root/views/g1250/nashik_gnn.lef
out=${LEF_TEST_OUT:-$root/build/checks/lef_compare}
mkdir -p "$out"

failed=0
python3 "$root/scripts/compare_lef.py" "$reference" "$grade" > "$out/good.log" 2>&1 \
    || { echo "lef test: FAIL the committed 1.2 abstract does not compare equal"; cat "$out/good.log"; failed=1; }

first=$(grep -m1 -oE 'RECT +[0-9.]+ +[0-9.]+ +[0-9.]+ +[0-9.]+' "$grade")
[ -n "$first" ] || { echo "lef test: FAIL no pin shape found in $grade"; exit 1; }
read -r _ x1 y1 x2 y2 <<< "$first"
moved=$(python3 -c "print(f'RECT  {$x1 + 0.064:g} $y1 {$x2 + 0.064:g} $y2')")
sed "0,/$first/s//$moved/" "$grade" > "$out/moved_pin.lef"
sed 's/^\(  SIZE [0-9.]* BY \)137.97/\1138.24/' "$grade" > "$out/taller.lef"
for bad in moved_pin taller; do
    if cmp -s "$grade" "$out/$bad.lef"; then
        echo "lef test: FAIL the $bad copy equals the original"
        failed=1
    elif python3 "$root/scripts/compare_lef.py" "$reference" "$out/$bad.lef" > "$out/$bad.log" 2>&1; then
        echo "lef test: FAIL the comparison passed the $bad copy"
        failed=1
    else
        echo "lef test: the $bad copy fails: $(grep -m1 FAIL "$out/$bad.log")"
    fi
done
[ $failed -eq 0 ] && echo "lef test: PASS"
exit $failed
