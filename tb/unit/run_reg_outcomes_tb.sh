#!/usr/bin/env bash
# Usage: run_reg_outcomes_tb.sh build_dir
set -u

build=${1:?build folder}
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
mkdir -p "$build"
passed=0
failed=0

for tool in verilator timeout; do
  command -v "$tool" >/dev/null || { echo "not ok tool $tool missing"; exit 1; }
done

for image in mono stereo; do
  case $image in
    mono)   stereo=0 ;;
    stereo) stereo=1 ;;
  esac
  dir=$build/$image
  rm -rf "$dir"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -GSTEREO=$stereo \
         --top-module reg_outcomes_tb --Mdir "$dir" -o sim \
         "$rtl/pkg/snn_pkg.sv" "$rtl/common/reg_cdc.sv" "$rtl/output/reg_master.sv" \
         "$rtl/common/tile_mask.sv" "$rtl/dispatch/dispatch_group.sv" "$rtl/dispatch/dispatcher.sv" \
         "$root/tb/unit/reg_outcomes_tb.sv" \
         > "$build/$image.build.log" 2>&1; then
    echo "not ok $image: builds (see $build/$image.build.log)"
    failed=$((failed + 1))
    continue
  fi

  timeout 600 "$dir/sim" > "$build/$image.log" 2>&1
  status=$?
  grep -E "^(not )?ok |^  " "$build/$image.log" | sed "s/^/$image: /"
  good=$(grep -c "^ok " "$build/$image.log")
  bad=$(grep -c "^not ok " "$build/$image.log")
  passed=$((passed + good))
  failed=$((failed + bad))
  if [ "$status" -ne 0 ] || [ "$good" -eq 0 ] || ! grep -qE "^[0-9]+ passed, [0-9]+ failed$" "$build/$image.log"; then
    echo "not ok $image: ran to its end (exit $status, see $build/$image.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
