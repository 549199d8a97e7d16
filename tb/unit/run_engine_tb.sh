#!/bin/sh
build=${1:?usage: run_engine_tb.sh BUILD_DIR [SEED]}
seed=${2:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)

# RTL_DIR points at another copy of rtl/, to run the test on planted faults
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module engine_tb -Mdir "$build/obj" -o engine_tb \
    "$rtl/pkg/snn_pkg.sv" "$rtl/engine/lane.sv" "$rtl/engine/kernel_store.sv" \
    "$rtl/engine/engine.sv" "$root/tb/unit/engine_tb.sv" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$build/obj/engine_tb" +verilator+seed+"$seed" > "$build/run.log" 2>&1
status=$?
grep -v "passed, .* failed" "$build/run.log"
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/run.log" | tail -1)
if [ -z "$summary" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
case "$summary" in
  *" 0 failed") [ "$status" -eq 0 ] || exit 1 ;;
  *) exit 1 ;;
esac
