#!/usr/bin/env bash
set -u -o pipefail

build=${1:-}
if [[ $# -ne 1 ]]; then
  echo "usage: $0 <build dir>" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}    # a copy with a planted fault can be given here
mkdir -p "$build"
build=$(cd "$build" && pwd)

sources=("$rtl/common/reset_sync.sv" "$rtl/shell/hyperram_ctrl.sv" "$rtl/shell/hyperram_phy.sv"
         "$root/tb/models/ecp5_sim.sv" "$root/tb/models/hyperram_model.sv" "$root/tb/icarus/tb_capture_x.sv")

log=$build/capture_x.log
if ! iverilog -g2012 -s tb_capture_x -o "$build/capture_x.vvp" "${sources[@]}" > "$log" 2>&1; then
  grep -E 'error' "$log" | sort -u | head -20
  echo "CHECK FAIL icarus_build see $log"
  echo "0 passed, 1 failed"
  exit 1
fi

timeout "${TB_TIMEOUT:-900}" vvp -n "$build/capture_x.vvp" >> "$log" 2>&1
status=$?
grep -E '^(CHECK|HRAM) ' "$log"
passed=$(grep -c '^CHECK PASS' "$log")
failed=$(grep -c '^CHECK FAIL' "$log")
if [[ $status -ne 0 ]] || ! grep -q '^RESULT ' "$log"; then
  tail -5 "$log"
  echo "CHECK FAIL simulation_completed exit status $status, log $log"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
