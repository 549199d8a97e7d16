#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/tb/top_common.sh" || exit 1
top_arguments "$@"

if [[ ! -r $case_file ]]; then
  fail case_read "cannot read $case_file"
  finish
fi
case_file=$(cd "$(dirname "$case_file")" && pwd)/$(basename "$case_file")

# CASE HEADER
# Optional lines: "# time_start_us: N", "# latency_limit_us: N" and "# latency_groups: G [G]"
time_start_us=
latency_limit_us=
latency_groups=
while IFS= read -r line; do
  key=${line#\# }
  key=${key%%:*}
  value=${line#*: }
  case $key in
    time_start_us|latency_limit_us)
      if [[ ! $value =~ ^[0-9]+$ ]] || (( ${#value} > 10 )); then
        fail case_header "bad header line: $line"
        finish
      fi
      printf -v "$key" '%s' "$value" ;;
    latency_groups)
      if [[ ! $value =~ ^[01]( [01])?$ ]]; then
        fail case_header "bad header line: $line"
        finish
      fi
      latency_groups=$value ;;
  esac
done < <(grep -E '^# [a-z_]+:' "$case_file")

# SOURCES
cd "$root"
top_rtl_sources
top_verilator_flags "$image" "$(nproc)"
[[ -n $time_start_us ]] && verilator_flags+=(-GTIME_START_US=$time_start_us)

# BUILD, CACHED BY CONTENT
hash=$( { printf '%s\n' "${verilator_flags[@]}"; verilator --version; for file in "${sources[@]}"; do
          echo "== $file"; cat "$file"; done; } | sha256sum | cut -c1-16)
object_dir=$build/verilator/$image-$hash
binary=$object_dir/Vtb_top
mkdir -p "$object_dir"
exec 9> "$object_dir.lock"
flock 9
if [[ ! -x $binary ]]; then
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
  "$run_dir"/send_times.txt "$run_dir"/model_origin.txt
timeout "${TB_TIMEOUT:-900}" "$binary" +case="$case_file" +model_in="$run_dir/model_in.txt" \
  +out="$run_dir/bridge_out.txt" +send_times="$run_dir/send_times.txt" ${TB_PLUSARGS:-} \
  > "$run_dir/sim.log" 2>&1
status=$?
top_simulation_checks "$run_dir" "$status"
if [[ ! -s $run_dir/model_in.txt || ! -s $run_dir/bridge_out.txt ]]; then
  printf '%s\n' "${checks[@]}" | grep -q '^CHECK FAIL' ||
    fail simulation_outputs "model input or bridge output missing in $run_dir"
  finish
fi

# REFERENCE MODEL, STREAM COMPARISON AND LATENCY
top_compare "$run_dir" "$latency_limit_us" "$latency_groups"
finish
