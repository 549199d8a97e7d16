#!/usr/bin/env bash
set -uo pipefail
mono=$1
stereo=$2
out=$3
root=$(cd "$(dirname "$0")/.." && pwd)
baseline=$root/synth/growth_baseline.tsv
mkdir -p "$out"

# BAD INPUTS AND THE FAULT EACH MUST RAISE
awk -F'\t' 'BEGIN { OFS = "\t" } $2 ~ /^Event dispatcher/ && $1 == "stereo" { $3 = int($3 / 1.2) } { print }' "$baseline" > "$out/dispatcher_grown.tsv"
awk -F'\t' 'BEGIN { OFS = "\t" } $2 ~ /^Output merger/ && $1 == "mono" { $3 = int($3 / 1.11) } { print }' "$baseline" > "$out/output_grown.tsv"
grep -v '^mono	Output merger' "$baseline" > "$out/row_missing.tsv"
grep -v '^commit' "$baseline" > "$out/no_commit.tsv"
sed 's/\t6$/\tsix/' "$baseline" > "$out/count_not_integer.tsv"

declare -A expected=(
  [dispatcher_grown]='^stereo +Event dispatcher.* OVER$'
  [output_grown]='^mono +Output merger.* OVER$'
  [row_missing]='has no row for mono, Output merger'
  [no_commit]='names no commit'
  [count_not_integer]='counts are not integers'
)

status=0
for bad in dispatcher_grown output_grown row_missing no_commit count_not_integer; do
  if python3 "$root/scripts/growth_check.py" --baseline "$out/$bad.tsv" --image mono "$mono" --image stereo "$stereo" \
       > "$out/$bad.log" 2>&1; then
    echo "growth check accepted $bad.tsv"
    status=1
  elif ! grep -Eq "${expected[$bad]}" "$out/$bad.log"; then
    echo "growth check rejected $bad.tsv without the expected fault: $(tail -1 "$out/$bad.log")"
    status=1
  else
    echo "growth check rejected $bad.tsv: $(grep -Em1 "${expected[$bad]}" "$out/$bad.log")"
  fi
done
exit $status
