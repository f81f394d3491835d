#!/usr/bin/env bash
set -euo pipefail

netlist=$(realpath "$1")
mkdir -p "$2"
work=$(realpath "$2")
hints=${3:-}
top=$EQUIV_TOP

# LIBRARIES
libraries=()
library_flags=()
for group in AO INVBUF OA SIMPLE SEQ; do
    libraries+=($(realpath "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*))
done
for macro in $EQUIV_MACROS; do
    libraries+=($(realpath "$PLATFORM_DIR/lib/NLDM/$macro.lib"))
done

# REFERENCE
# The checker refuses inputs in its own folder and paths through links, so every input is copied one
# folder below the real working folder.
rm -rf "$work/reference" "$work/netlist" "$work/hints"
mkdir -p "$work/reference" "$work/netlist"
parameters=()
for parameter in $EQUIV_PARAMS; do
    parameters+=(-G "$parameter")
done
for library in "${libraries[@]}"; do
    library_flags+=(--lib "$library")
done
gatesyn ref --top "$top" "${library_flags[@]}" "${parameters[@]}" --remove-port scan_out \
    --findings "$work/reference/findings.txt" -o "$work/reference/$top.v" $EQUIV_RTL

# NETLIST
# Scan outputs are driven only once the chains are stitched, so they leave the comparison.
python3 - "$netlist" "$work/netlist/$top.v" "$top" <<'PYTHON'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text).start()
end = text.index("endmodule", start)
body = text[start:end]
header_end = body.index(";") + 1
header = re.sub(r"\s*,\s*scan_out\b|\bscan_out\s*,\s*", "", body[:header_end])
rest = re.sub(r"\boutput\b(\s*(?:wire\s*)?(?:\[[^]]*\])?\s*)scan_out\s*;", r"wire\1scan_out;", body[header_end:])
open(target, "w").write(text[:start] + header + rest + text[end:])
PYTHON

if [[ -n "$hints" ]]; then
    cp -r "$(realpath "$hints")" "$work/hints"
fi

# JOB
clocks=${EQUIV_CLOCKS// /, }
{
    echo "input_paths:"
    echo "  - ['reference/$top.v', 'reference/$top.v.boxes']"
    echo "  - ['netlist/$top.v', 'reference/$top.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files:"
    for library in "${libraries[@]}"; do
        echo "  - '$library'"
    done
    echo "mode: replace"
    # Reads past the end of a vector are x in the reference, which the netlist may fill with any value.
    if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/reference/findings.txt"; then
        echo "golden_x: dont_care"
    else
        echo "golden_x: free"
    fi
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    if [[ -n "$hints" ]]; then
        echo "hints: ['hints']"
        # Synthesis names the keys that its hints need, such as clock_gates: as_enables.
        sed -n 's/^# the job needs //p' "$work/hints/hints.lec" | sed 's/, \([a-z_]*:\)/\n\1/g'
    fi
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: 3600"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
