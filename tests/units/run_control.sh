#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd -P)
out=$root/build/control
mkdir -p "$out"

files=(
  rtl/gnn_sync.sv
  rtl/gnn_reset_sync.sv
  rtl/gnn_clock_gate.sv
  rtl/gnn_ahb_slave.sv
  rtl/gnn_cdc_handshake.sv
  rtl/gnn_csr.sv
  tb/cells/ICGx1_ASAP7_75t_L.sv
  tb/cells/DFFASRHQNx1_ASAP7_75t_L.sv
  tests/units/gnn_control_tb.sv
)
paths=("${files[@]/#/$root/}")

# The simulator command comes from the tool settings, with the seed filled in.
simulator() {
  make --no-print-directory -s -C "$root" -f tools/tools.mk -f - print-sim SEED="$1" <<'MAKE'
print-sim:
	@echo $(SIM)
MAKE
}

status=0
for seed in ${SEEDS:-1 2 3 4}; do
  log=$out/seed$seed.log
  read -r -a command <<< "$(simulator "$seed")"
  if (cd "$out" && "${command[@]}" "${paths[@]}" --top gnn_control_tb "$@") > "$log" 2>&1; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  grep -h "^FAIL" "$log" | head -n 20 || true
  echo "seed $seed: $result, $(grep -h "passed, .* failed" "$log" | tail -n 1)"
done
exit $status
