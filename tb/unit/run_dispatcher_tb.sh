#!/bin/sh
build=${1:?build folder}
seed=${2:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}    # a copy with a planted fault can be given here
mkdir -p "$build"

total_passed=0
total_failed=0
for image in mono stereo; do
  case $image in
    mono) stereo=0 ;;
    stereo) stereo=1 ;;
  esac
  if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -GSTEREO=$stereo \
      --top-module dispatcher_tb -Mdir "$build/obj_$image" -o dispatcher_tb \
      "$rtl/pkg/snn_pkg.sv" "$rtl/common/tile_mask.sv" "$rtl/dispatch/dispatch_group.sv" "$rtl/dispatch/dispatcher.sv" \
      "$root/tb/unit/dispatcher_tb.sv" > "$build/build_$image.log" 2>&1; then
    tail -20 "$build/build_$image.log"
    echo "$image: build failed"
    total_failed=$((total_failed + 1))
    continue
  fi

  timeout 1200 "$build/obj_$image/dispatcher_tb" +seed=$seed > "$build/run_$image.log" 2>&1
  status=$?
  grep -v -E "^[0-9]+ passed, [0-9]+ failed$" "$build/run_$image.log" | sed "s/^/$image: /"
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/run_$image.log" | tail -1)
  if [ -z "$summary" ]; then
    echo "$image: no summary (exit $status)"
    total_failed=$((total_failed + 1))
    continue
  fi
  set -- $summary
  total_passed=$((total_passed + $1))
  total_failed=$((total_failed + $3))
  if [ "$status" -ne 0 ] && [ "$3" -eq 0 ]; then
    echo "$image: exit $status"
    total_failed=$((total_failed + 1))
  fi
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
