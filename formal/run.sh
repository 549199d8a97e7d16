#!/bin/sh
set -u

if [ $# -ne 1 ]; then
    echo "usage: $0 <build-dir>" >&2
    exit 2
fi
build=$1
here=$(cd "$(dirname "$0")" && pwd)
limit=300
mkdir -p "$build" || exit 1

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found (formal/install.sh installs rumur)" >&2
        exit 1
    fi
done

failed=0
for model in lane_pipeline spill_queue; do
    source="$here/$model.m"
    log="$build/$model.log"
    if [ ! -f "$source" ]; then
        echo "FAIL $model: $source missing"
        failed=1
        continue
    fi

    if ! rumur --output "$build/$model.c" "$source" >"$log" 2>&1; then
        echo "FAIL $model: rumur could not translate the model (see $log)"
        failed=1
        continue
    fi
    if ! cc -std=c11 -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread >>"$log" 2>&1; then
        echo "FAIL $model: checker did not compile (see $log)"
        failed=1
        continue
    fi

    start=$(date +%s)
    timeout "$limit" "$build/$model" >>"$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))

    # The checker must exit cleanly, say so, and report a finished state count
    explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
    if [ "$status" -eq 124 ]; then
        echo "FAIL $model: no result within ${limit}s"
        failed=1
    elif [ "$status" -ne 0 ]; then
        echo "FAIL $model: checker exit status $status ($(grep -m1 -A2 'error trace for' "$log" | tail -n 1 | sed 's/^[[:space:]]*//'))"
        failed=1
    elif ! grep -q 'No error found' "$log" || [ -z "$explored" ]; then
        echo "FAIL $model: no clean summary in $log"
        failed=1
    else
        echo "PASS $model: $explored (${seconds}s)"
    fi
done

exit $failed
