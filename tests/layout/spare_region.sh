#!/usr/bin/env bash
# Shows that the layout check's spare item fails once a region's spare group is missing: the spares of
# one region are taken out of a copy of the layout, and the check must then fail on that region, while
# it passes on the layout as built.
#   tests/layout/spare_region.sh [DEF] [NETLIST]     (default: the placed layout of build/pnr)
set -u
def=${1:-build/pnr/4_place.def}
netlist=${2:-build/synth/nashik_gnn.v}
region=${SPARE_REGION:-5_2}
out=${SPARE_TEST_OUT:-build/checks/spares}
mkdir -p "$out"
for path in "$def" "$netlist"; do
    [[ -f $path ]] || { echo "spare_region: FAIL, $path is missing"; exit 1; }
done

python3 - "$def" "$out/without_$region.def" "spare_${region}_" <<'PY'
import re
import sys

source, target, prefix = sys.argv[1:]
text = open(source).read()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS")
kept, removed = [], 0
for statement in text[start:end].split(";")[1:]:
    if re.match(r"\s*-\s+" + re.escape(prefix), statement):
        removed += 1
    else:
        kept.append(statement)
components = text[start:end].split(";")[0] + ";" + ";".join(kept)
text = text[:start] + components + text[end:]
text = re.sub(r"\(\s+" + re.escape(prefix) + r"\S+\s+\S+\s+\)", "", text)
if not removed:
    sys.exit(f"spare_region: no component starts with {prefix}")
open(target, "w").write(text)
print(f"spare_region: removed {removed} spares named {prefix}*")
PY
[[ $? -eq 0 ]] || { echo "spare_region: FAIL, the copy could not be made"; exit 1; }

python3 scripts/check_layout.py --def "$def" --netlist "$netlist" > "$out/as_built.log" 2>&1
built=$?
python3 scripts/check_layout.py --def "$out/without_$region.def" --netlist "$netlist" > "$out/without_$region.log" 2>&1
broken=$?
grep "spares" "$out/as_built.log" "$out/without_$region.log"
wanted="the region ${region/_/,} "
if [[ $built -ne 0 ]] || ! grep -q "^PASS spares" "$out/as_built.log"; then
    echo "spare_region: FAIL, the layout as built does not pass (see $out/as_built.log)"
    exit 1
fi
if [[ $broken -eq 0 ]] || ! grep -q "^FAIL spares" "$out/without_$region.log" \
        || ! grep -q "$wanted" "$out/without_$region.log"; then
    echo "spare_region: FAIL, the check did not catch the missing group of region ${region/_/,}"
    exit 1
fi
echo "spare_region: PASS, the check fails on the layout without the spares of region ${region/_/,}"
