#!/usr/bin/env bash
set -u -o pipefail

image=${1:-}
build=${2:-}
if [[ $# -ne 2 || ( $image != mono && $image != stereo ) ]]; then
  echo "usage: $0 <mono|stereo> <build dir>" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$build"
build=$(cd "$build" && pwd)
stereo=0
[[ $image == stereo ]] && stereo=1

cd "$root"
sources=(rtl/pkg/snn_pkg.sv)
while IFS= read -r file; do sources+=("$file"); done < <(find -L rtl -name '*.sv' ! -path 'rtl/pkg/*' | sort)
sources+=(tb/models/ecp5_sim.sv tb/icarus/tb_reset_x.sv)

log=$build/reset_x_$image.log
if ! iverilog -g2012 -s tb_reset_x -P tb_reset_x.STEREO=$stereo -o "$build/reset_x_$image.vvp" \
     "${sources[@]}" > "$log" 2>&1; then
  grep -E 'error' "$log" | sort -u | head -20
  echo "CHECK FAIL icarus_build see $log"
  echo "0 passed, 1 failed"
  exit 1
fi

timeout "${TB_TIMEOUT:-900}" vvp -n "$build/reset_x_$image.vvp" >> "$log" 2>&1
status=$?
grep '^CHECK ' "$log"
passed=$(grep -c '^CHECK PASS' "$log")
failed=$(grep -c '^CHECK FAIL' "$log")
if [[ $status -ne 0 ]] || ! grep -q '^RESULT ' "$log"; then
  tail -5 "$log"
  echo "CHECK FAIL simulation_completed exit status $status, log $log"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
