#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd -P)
out=${RESET_X_OUT:-$root/build/checks/reset_x}
seeds=${SEEDS:-1 2 3 4}
threads=${SIM_THREADS:-4}
mkdir -p "$out"

# Only the handshake and the synchronisers, which take no reset by design, start from random values.
random_modules=${RANDOM_MODULES-gnn_cdc_handshake gnn_sync}

# SIMULATOR
# The command and the random-start option come from the tool settings, with the seed filled in.
tool_setting() {
  make --no-print-directory -s -C "$root" -f tools/tools.mk -f - print SEED="$1" SIM_THREADS="$threads" \
    MODULES="$random_modules" <<'MAKE'
print:
	@echo '$(SIM)|$(foreach TOP,$(MODULES),$(SIM_RANDOM_START))'
MAKE
}

# SOURCES
mapfile -t rtl < <(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
sources=()
# The models are those of this tree, whatever the working folder.
for file in "${rtl[@]}" $(cd "$root" && echo tb/macros/*.sv tb/cells/*.sv) tests/reset/reset_x_tb.sv; do
  sources+=("$root/$file")
done
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "XCHECK missing $file"; echo "0 passed, 1 failed"; exit 1; }
done

expected=(hit_ready seg_valid seg_last ahb_hreadyout ahb_hresp scan_out ahb_read_ctrl ahb_write_threshold ahb_read_threshold)
passed=0
failed=0
start=$SECONDS
for seed in $seeds; do
  IFS='|' read -r sim random_start <<< "$(tool_setting "$seed")"
  read -r -a command <<< "$sim"
  read -r -a random <<< "$random_start"
  if [ -n "$random_start" ]; then
    echo "XCHECK seed $seed: four-state, every register unknown except in ${random_modules// /, }: $random_start"
  else
    echo "XCHECK seed $seed: four-state, every register unknown"
  fi

  log=$out/seed$seed.log
  echo "${command[*]} ${random[*]} ${sources[*]} --top reset_x_tb $*" > "$out/seed$seed.cmd"
  (cd "$out" && timeout 600 "${command[@]}" "${random[@]}" "${sources[@]}" --top reset_x_tb "$@") > "$log" 2>&1
  status=$?

  grep -E "^XCHECK " "$log" | sed "s/\$/ (seed $seed)/"
  seed_failed=$(grep -cE "^XCHECK [a-z_]+ FAIL" "$log")
  seed_passed=$(grep -cE "^XCHECK [a-z_]+ (known|done)" "$log")
  for name in "${expected[@]}"; do
    if ! grep -qE "^XCHECK $name " "$log"; then
      echo "XCHECK $name FAIL no result (seed $seed)"
      seed_failed=$((seed_failed + 1))
    fi
  done
  if [ "$status" -ne 0 ]; then
    echo "XCHECK simulator ended with $status (seed $seed), see $log"
    tail -n 10 "$log" | sed 's/^/  /'
    seed_failed=$((seed_failed + 1))
  fi
  passed=$((passed + seed_passed))
  failed=$((failed + seed_failed))
done
echo "XCHECK $(echo $seeds | wc -w) seeds in $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
