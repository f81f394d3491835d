#!/usr/bin/env bash
set -euo pipefail

usage="usage: $0 [--root FOLDER] DESIGN_JSON"
here=$(cd "$(dirname "$0")" && pwd -P)
project=$(cd "$here/../.." && pwd -P)

# The files of design.json are relative to --root, by default this repository.
root=$project
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --root)
      root=$(cd "$2" && pwd -P)
      shift 2
      ;;
    *)
      echo "$usage" >&2
      exit 2
      ;;
  esac
done
if [[ $# -ne 1 ]]; then
  echo "$usage" >&2
  exit 2
fi
if [[ ! -f $1 ]]; then
  echo "FAIL: no design file $1" >&2
  exit 1
fi
design=$(cd "$(dirname "$1")" && pwd -P)/$(basename "$1")

if [[ $(dirname "$design") == "$root" ]]; then
  level=1.0
else
  level=$(basename "$(dirname "$design")")
fi
out=${RESET_SKEW_OUT:-$project/build/reset_skew/$level}
mkdir -p "$out"

# LEVEL SOURCES
names=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"]))
' "$design")
mapfile -t files <<< "$names"

rtl=()
csr=
for name in "${files[@]}"; do
  path=$root/$name
  if [[ ! -f $path ]]; then
    echo "FAIL: missing design file $path" >&2
    exit 1
  fi
  if [[ $(basename "$name") == gnn_csr.sv ]]; then
    if [[ -n $csr ]]; then
      echo "FAIL: two register files in $design" >&2
      exit 1
    fi
    csr=$path
  else
    rtl+=("$path")
  fi
done
if [[ -z $csr ]]; then
  echo "FAIL: no gnn_csr.sv in $design" >&2
  exit 1
fi

# The models sit beside the level's rtl folder.
source=$(dirname "$(dirname "$csr")")
shopt -s nullglob
macros=("$source"/tb/macros/*.sv)
cells=("$source"/tb/cells/*.sv)
shopt -u nullglob
if [[ ${#macros[@]} -eq 0 || ${#cells[@]} -eq 0 ]]; then
  echo "FAIL: no models in $source/tb/macros or $source/tb/cells" >&2
  exit 1
fi
bench=$here/reset_skew_tb.sv

# The simulator command comes from the tool settings, with the seed filled in.
# The design starts from random two-state values, as in the block's bench,
# because the handshake's request registers are only loaded at a launch.
simulator() {
  make --no-print-directory -s -C "$project" -f tools/tools.mk -f - print-sim SEED="$1" TOP=nashik_gnn <<'MAKE'
print-sim:
	@echo $(SIM) $(SIM_RANDOM_START)
MAKE
}
seed=${SEED:-1}
read -r -a command <<< "$(simulator "$seed")"

# ONE COMPILE PER SKEW
status=0
for skew in "port_late 40 0" "port_early 0 40"; do
  read -r name port rest <<< "$skew"
  folder=$out/$name
  log=$folder/sim.log
  mkdir -p "$folder"
  rm -f "$log"

  if ! python3 "$here/skew_csr.py" --port "$port" --rest "$rest" "$csr" "$folder/gnn_csr.sv" > "$folder/skew_csr.log" 2>&1; then
    cat "$folder/skew_csr.log" >&2
    echo "$level $name: FAIL, the register file copy could not be made"
    status=1
    continue
  fi

  start=$SECONDS
  if (cd "$folder" && timeout "${RESET_SKEW_TIMEOUT:-600}" "${command[@]}" "${rtl[@]}" "$folder/gnn_csr.sv" \
      "${macros[@]}" "${cells[@]}" "$bench" --top reset_skew_tb) > "$log" 2>&1; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  summary=$(grep -E "^reset skew: [0-9]+ points, [0-9]+ failed$" "$log" | tail -n 1 || true)
  if [[ -z $summary ]]; then
    result=FAIL
    status=1
    summary="no summary line"
    tail -n 20 "$log" >&2
  elif [[ $summary != *", 0 failed" ]]; then
    result=FAIL
    status=1
  fi
  grep -h "^FAIL" "$log" | head -n 20 || true
  echo "$level $name, seed $seed: $result, $summary, $((SECONDS - start)) s, log $log"
done
exit $status
