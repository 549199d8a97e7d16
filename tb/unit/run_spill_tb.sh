#!/usr/bin/env bash
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}    # a copy with a planted fault can be given here
build=$(mkdir -p "${1:-${TMPDIR:-/tmp}/spill_tb}" && cd "${1:-${TMPDIR:-/tmp}/spill_tb}" && pwd)
seed=${2:-1}
shift 2 2>/dev/null || shift $#
plusargs=("$@")

sources=("$rtl/pkg/snn_pkg.sv" "$rtl"/common/*.sv "$rtl/shell/spill_ring.sv" "$rtl/shell/channel_path.sv"
         "$rtl/shell/hyperram_ctrl.sv" "$rtl/shell/hyperram_phy.sv"
         "$repo/tb/models/ecp5_sim.sv" "$repo/tb/models/hyperram_model.sv" "$repo/tb/unit/pulse_spacing.sv" "$repo/tb/unit/shell_spill_tb.sv")

total_passed=0
total_failed=0

# tCKD swings by 1 ns around each centre, so the three runs cover 1.0 to 5.5 ns
for corner in nominal:3.0 early:1.5 late:4.5; do
  name=${corner%%:*}
  tckd=${corner##*:}
  dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  # One C++ file compiles faster than split files at this size, so splitting is turned off
  if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --output-split 0 \
      --top-module shell_spill_tb -GTCKD_NS=$tckd -Mdir "$dir/obj" -o shell_spill_tb "${sources[@]}" \
      > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "$name: CHECK FAIL spill_tb_build see $dir/build.log"
    total_failed=$((total_failed + 1))
    continue
  fi

  timeout 1800 "$dir/obj/shell_spill_tb" +verilator+seed+"$seed" "${plusargs[@]}" > "$dir/run.log" 2>&1
  status=$?
  grep -E "^(CHECK|ERROR|HRAM) " "$dir/run.log" | sed "s/^/$name: /"
  result=$(grep -E "^RESULT [0-9]+ passed, [0-9]+ failed$" "$dir/run.log" | tail -1)
  if [ -z "$result" ]; then
    tail -5 "$dir/run.log"
    echo "$name: CHECK FAIL spill_tb_result no RESULT line (exit $status)"
    total_failed=$((total_failed + 1))
    continue
  fi

  read -r _ passed _ failed _ <<< "$result"
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
  if [ "$status" -ne 0 ]; then
    echo "$name: CHECK FAIL spill_tb_exit exit $status"
    total_failed=$((total_failed + 1))
  fi
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
