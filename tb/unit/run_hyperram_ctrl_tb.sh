#!/usr/bin/env bash
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
build=$(mkdir -p "${1:-${TMPDIR:-/tmp}/hyperram_ctrl_tb}" && cd "${1:-${TMPDIR:-/tmp}/hyperram_ctrl_tb}" && pwd)
seed=${2:-1}
shift 2 2>/dev/null || shift $#

sources=("$rtl/pkg/snn_pkg.sv" "$rtl"/common/*.sv "$rtl/shell/hyperram_ctrl.sv" "$rtl/shell/hyperram_phy.sv"
         "$repo/tb/models/ecp5_sim.sv" "$repo/tb/models/hyperram_model.sv" "$repo/tb/unit/pulse_spacing.sv" "$repo/tb/unit/hyperram_ctrl_tb.sv")

for file in "${sources[@]}"; do
  if [[ ! -r $file ]]; then
    echo "CHECK FAIL hyperram_ctrl_tb_sources missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# BUILD
rm -rf "$build/obj"
if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module hyperram_ctrl_tb -Mdir "$build/obj" -o hyperram_ctrl_tb "${sources[@]}" \
    > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "CHECK FAIL hyperram_ctrl_tb_build see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# SIMULATION
timeout 1200 "$build/obj/hyperram_ctrl_tb" +verilator+seed+"$seed" "$@" > "$build/run.log" 2>&1
status=$?
grep -E "^(CHECK|ERROR|HRAM) " "$build/run.log"
result=$(grep -E "^RESULT [0-9]+ passed, [0-9]+ failed$" "$build/run.log" | tail -1)
if [[ -z $result ]]; then
  tail -5 "$build/run.log"
  echo "CHECK FAIL hyperram_ctrl_tb_result no RESULT line (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
read -r _ passed _ failed _ <<< "$result"
if [[ $status -ne 0 ]]; then
  echo "CHECK FAIL hyperram_ctrl_tb_exit exit $status"
  failed=$((failed + 1))
fi
if [[ $((passed + failed)) -eq 0 ]]; then
  echo "CHECK FAIL hyperram_ctrl_tb_result no checks ran"
  failed=1
fi
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
