#!/usr/bin/env bash
# Usage: run_frontend.sh [+PLUSARG ...]
set -u

root="$(cd "$(dirname "$0")/../.." && pwd)"
seed="${SEED:-1}"
log_dir="${LOG_DIR:-$root/build/units}"

# The simulator command comes from the make variable SIM, seed included.
simulator="${SIM:-$(make -s --no-print-directory -C "$root" -f tools/tools.mk SEED="$seed" \
  --eval 'print-sim: ; @echo $(SIM)' print-sim 2>/dev/null)}"
if [ -z "$simulator" ]; then
  echo "no simulator: set SIM or provide tools/tools.mk" >&2
  exit 2
fi
mkdir -p "$log_dir"

run_unit() {
  local bench="$1"
  shift
  local log="$log_dir/$bench.log"
  local sources=()
  local file
  for file in "$@"; do
    sources+=("$root/$file")
  done

  $simulator --top "$bench" "${sources[@]}" "$root/tests/units/$bench.sv" "${plusargs[@]}" >"$log" 2>&1
  local status=$?
  local summary
  summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)"
  if [ -z "$summary" ]; then
    summary="no result"
    status=1
  elif ! echo "$summary" | grep -q ' 0 failed$'; then
    status=1
  fi
  if [ "$status" -eq 0 ]; then
    echo "PASS $bench: $summary"
  else
    echo "FAIL $bench: $summary (log $log)"
    failures=$((failures + 1))
  fi
}

plusargs=("$@")
failures=0

run_unit gnn_ingest_tb rtl/gnn_ingest.sv
run_unit gnn_sorter_tb rtl/gnn_sorter.sv
run_unit gnn_edge_builder_tb rtl/gnn_edge_compactor.sv rtl/gnn_edge_builder.sv

if [ "$failures" -ne 0 ]; then
  echo "$failures of 3 front-end unit tests failed"
  exit 1
fi
echo "3 of 3 front-end unit tests passed"
