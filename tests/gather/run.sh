#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/gather}
sizes=${MACS_SIZES:-"32 36 40"}
mkdir -p "$build"

# The simulator command comes from the tool settings.
sim=$(make --no-print-directory -s -C "$root" -f tools/tools.mk -f - show-sim SEED=1 <<'MAKE'
show-sim:
	@echo $(SIM)
MAKE
)

sources=(
    "$root/tb/macros/fakeregfile_64x64.sv"
    "$root/tb/macros/fakeram7_256x34.sv"
    "$root/rtl/gnn_rf_64x64.sv"
    "$root/rtl/gnn_sram_256x34.sv"
    "$root/rtl/gnn_gather.sv"
    "$root/tests/gather/gnn_gather_latency_tb.sv"
)

passed=0
failed=0
for macs in $sizes; do
    log="$build/gather_$macs.log"
    echo "MACS $macs"
    status=0
    (cd "$build" && $sim "${sources[@]}" --top gnn_gather_latency_tb -G MACS="$macs" "$@") >"$log" 2>&1 || status=$?
    grep -E '^GATHER|^FAIL' "$log" || true
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
    if [[ -z $summary ]]; then
        echo "simulation at MACS $macs ended without a result (exit $status), see $log"
        failed=$((failed + 1))
        continue
    fi
    echo "$summary"
    read -r run_passed _ run_failed _ <<<"$summary"
    passed=$((passed + run_passed))
    failed=$((failed + run_failed))
    if [[ $status -ne 0 && $run_failed -eq 0 ]]; then
        echo "simulation at MACS $macs exited with $status, see $log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
