#!/usr/bin/env bash
# One seed of a place-and-route round. The step passes once the run has a verdict on file, so that
# pnr/round_table.py reports a run that failed timing or did not finish as a failing result.
set -uo pipefail
image=$1
seed=$2
out=$3
limit_minutes=${4:-150}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
rm -f "$out/verdict.txt"

start=$(date +%s)
timeout --kill-after=60 "${limit_minutes}m" bash "$root/pnr/pnr.sh" "$image" "$seed" "$out"
status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  verdict="did not finish within $limit_minutes minutes"
elif [ "$status" -eq 0 ]; then
  verdict="met"
else
  verdict="failed (exit $status)"
fi
printf 'verdict: %s\nseconds: %s\n' "$verdict" "$seconds" > "$out/verdict.txt"
cat "$out/verdict.txt"
