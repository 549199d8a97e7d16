#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/tb/top_common.sh" || exit 1
top_arguments "$@"
name=$(basename "$case_file" .txt)
tap_log=$build/${name}-${image}_tap.txt
rm -f "$tap_log"

# TESTBENCH RUN
TB_PLUSARGS="${TB_PLUSARGS:-} +tap_log=$tap_log" bash "$root/tb/run_top.sh" "$image" "$case_file" "$build"
tb_status=$?

# ISSUE MODEL
exec 8> "$build/model.lock"
flock 8
if ! make -C "$root/model" BUILD="$build/model" "$build/model/snn_figures" > "$build/figures_build.log" 2>&1; then
  echo "CHECK FAIL issue_model_build see $build/figures_build.log"
  exit 1
fi
flock -u 8

run_dir=$build/runs/$name-$image
if [[ ! -s $tap_log || ! -s $run_dir/model_in.txt ]]; then
  echo "CHECK FAIL issue_inputs take log or model input missing in $run_dir"
  exit 1
fi
"$build/model/snn_figures" --compare --image "$image" --case "$case_file" --model-in "$run_dir/model_in.txt" \
  --tap-log "$tap_log" --bridge-out "$run_dir/bridge_out.txt" > "$run_dir/issue_compare.txt" 2>&1
compare_status=$?
grep -E '^CHECK ' "$run_dir/issue_compare.txt"
if [[ $compare_status -ne 0 ]] || ! grep -q '^CHECK PASS issue_reads' "$run_dir/issue_compare.txt"; then
  echo "CHECK FAIL issue_compare exit status $compare_status, see $run_dir/issue_compare.txt"
  exit 1
fi
exit $tb_status
