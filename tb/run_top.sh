#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/tb/top_common.sh" || exit 1
top_arguments "$@"

if ! top_case_header "$case_file"; then
  fail case_header "$header_error"
  finish
fi
if [[ $case_image != "$image" ]]; then
  fail case_header "$case_file is a $case_image case"
  finish
fi
case_file=$(cd "$(dirname "$case_file")" && pwd)/$(basename "$case_file")

# SOURCES
cd "$root"
top_rtl_sources
top_verilator_flags "$image" "${TB_BUILD_JOBS:-$(nproc)}"
[[ -n $time_start_us ]] && verilator_flags+=(-GTIME_START_US=$time_start_us)
# A random_init case starts every register and memory that has neither a reset nor a power-up
# value at random, from the header's seed, as a two-state simulator with random initialisation does
random_plusargs=()
if [[ -n $random_init ]]; then
  for index in "${!verilator_flags[@]}"; do
    if [[ ${verilator_flags[$index]} == --x-initial ]]; then verilator_flags[$((index + 1))]=unique; fi
  done
  random_plusargs=(+verilator+rand+reset+2 +verilator+seed+$random_init)
fi

# BUILD, CACHED BY CONTENT
object_dir=$build/verilator/$image-$(top_build_key "${sources[@]}")
binary=$object_dir/Vtb_top
mkdir -p "$object_dir"
exec 9> "$object_dir.lock"
flock 9
if [[ -x $binary ]]; then
  echo "reusing build $object_dir"
else
  echo "building $object_dir"
  if ! verilator "${verilator_flags[@]}" -Mdir "$object_dir" -o Vtb_top "${sources[@]}" \
       > "$object_dir/build.log" 2>&1; then
    grep -E '%Error' "$object_dir/build.log" | head -20
    fail verilator_build "see $object_dir/build.log"
    finish
  fi
fi
flock -u 9

# SIMULATION
run_dir=$build/runs/$(basename "$case_file" .txt)-$image
mkdir -p "$run_dir"
rm -f "$run_dir"/model_in.txt "$run_dir"/bridge_out.txt "$run_dir"/model_out.txt \
  "$run_dir"/send_times.txt "$run_dir"/model_origin.txt "$run_dir"/time_trace.txt \
  "$run_dir"/drop_counters.txt "$run_dir"/model_counters.txt
timeout "${TB_TIMEOUT:-900}" "$binary" +case="$case_file" +model_in="$run_dir/model_in.txt" \
  +out="$run_dir/bridge_out.txt" +send_times="$run_dir/send_times.txt" +time_trace="$run_dir/time_trace.txt" \
  +drop_counters="$run_dir/drop_counters.txt" \
  "${random_plusargs[@]}" ${TB_PLUSARGS:-} \
  > "$run_dir/sim.log" 2>&1
status=$?
top_simulation_checks "$run_dir" "$status"
if [[ ! -s $run_dir/model_in.txt || ! -s $run_dir/bridge_out.txt ]]; then
  has_check '^CHECK FAIL' ||
    fail simulation_outputs "model input or bridge output missing in $run_dir"
  finish
fi

# REFERENCE MODEL, STREAM COMPARISON AND LATENCY
top_compare "$run_dir" "$latency_limit_us" "$latency_groups"
finish
