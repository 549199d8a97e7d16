# ARGUMENTS OF AN RTL RUN
top_arguments() {
  image=${1:-}
  case_file=${2:-}
  build=${3:-}
  if [[ $# -ne 3 || ( $image != mono && $image != stereo ) ]]; then
    echo "usage: $0 <mono|stereo> <case file> <build dir>" >&2
    exit 2
  fi
  mkdir -p "$build"
  build=$(cd "$build" && pwd)
}

# CHECK LINES
checks=()
fail() {
  checks+=("CHECK FAIL $1 $2")
}

finish() {
  local passed failed
  for line in "${checks[@]}"; do echo "$line"; done
  passed=$(printf '%s\n' "${checks[@]}" | grep -c '^CHECK PASS' || true)
  failed=$(printf '%s\n' "${checks[@]}" | grep -c '^CHECK FAIL' || true)
  if [[ $passed -eq 0 && $failed -eq 0 ]]; then failed=1; fi
  echo "$passed passed, $failed failed"
  [[ $failed -eq 0 ]]
  exit
}

# CASE HEADER
# Sets case_image, time_start_us, latency_limit_us, latency_groups, drop_counters and random_init
# from "# key: value" lines.
# A line that names one of these keys in any other form, or names it twice, is an error left in
# header_error, so a mistyped limit can never pass as no limit.
top_case_header() {
  local file=$1 line key value
  local -A seen=()
  case_image= time_start_us= latency_limit_us= latency_groups= drop_counters= random_init= header_error=
  if [[ ! -r $file ]]; then
    header_error="cannot read $file"
    return 1
  fi
  while IFS= read -r line; do
    if [[ ! $line =~ ^#\ (image|time_start_us|latency_limit_us|latency_groups|drop_counters|random_init):\ (.*)$ ]]; then
      header_error="bad header line: $line"
      return 1
    fi
    key=${BASH_REMATCH[1]}
    value=${BASH_REMATCH[2]}
    if [[ -n ${seen[$key]:-} ]]; then
      header_error="$key given twice: $line"
      return 1
    fi
    seen[$key]=1
    case $key in
      image)
        [[ $value == mono || $value == stereo ]] || { header_error="bad header line: $line"; return 1; }
        case_image=$value ;;
      time_start_us)
        [[ $value =~ ^[0-9]{1,10}$ ]] && (( 10#$value <= 4294967295 )) ||
          { header_error="bad header line: $line"; return 1; }
        time_start_us=$value ;;
      latency_limit_us)
        [[ $value =~ ^[0-9]{1,10}$ ]] && (( 10#$value >= 1 )) ||
          { header_error="bad header line: $line"; return 1; }
        latency_limit_us=$value ;;
      latency_groups)
        [[ $value =~ ^[01]( [01])?$ ]] || { header_error="bad header line: $line"; return 1; }
        latency_groups=$value ;;
      drop_counters)
        [[ $value == 1 ]] || { header_error="bad header line: $line"; return 1; }
        drop_counters=$value ;;
      random_init)
        [[ $value =~ ^[1-9][0-9]{0,9}$ ]] && (( 10#$value <= 2147483647 )) ||
          { header_error="bad header line: $line"; return 1; }
        random_init=$value ;;
    esac
  done < <(grep -aiE '^[[:space:]]*#[[:space:]]*(image|time_start_us|latency_limit_us|latency_groups|drop_counters|random_init)([^a-z0-9_]|$)' \
             "$file")
  if [[ -z $case_image ]]; then
    header_error="no image header in $file"
    return 1
  fi
}

# SOURCES
top_model_sources=(tb/models/hyperram_model.sv tb/models/spi_flash_model.sv)
top_bench_sources=(tb/top/tb_pkg.sv tb/top/drift_clock.sv tb/top/sensor_head.sv tb/top/usb_host.sv tb/top/tb_top.sv)

# Paths are relative to the repository root, which must be the working directory
top_rtl_sources() {
  sources=(rtl/pkg/snn_pkg.sv)
  while IFS= read -r file; do sources+=("$file"); done < <(find -L rtl -name '*.sv' ! -path 'rtl/pkg/*' | sort)
  sources+=(tb/models/ecp5_sim.sv "${top_model_sources[@]}" "${top_bench_sources[@]}")
}

# VERILATOR FLAGS
# ZERODLY is off because the clock and head models compute their delays at run time, and
# PINMISSING because the vendor cells have optional pins that the RTL leaves unconnected.
top_verilator_flags() {
  local stereo=0
  [[ $1 == stereo ]] && stereo=1
  verilator_flags=(--binary --timing --top-module tb_top -GSTEREO=$stereo --timescale 1ns/1ps
                   -O3 --x-assign fast --x-initial fast -j "$2" -Wno-ZERODLY -Wno-PINMISSING)
}

# BUILD KEY
# A build is named by the hash of its flags, tool versions and the content of the given files.
# The job count is left out, because it changes how fast a build runs and not what it makes.
top_build_key() {
  local flag skip=0 kept=() file
  for flag in "${verilator_flags[@]}"; do
    if [[ $skip == 1 ]]; then
      skip=0
    elif [[ $flag == -j ]]; then
      skip=1
    else
      kept+=("$flag")
    fi
  done
  {
    printf '%s\n' "${kept[@]}"
    verilator --version 2>&1
    "${CXX:-c++}" --version 2>&1 | head -1
    for file in "$@"; do
      echo "== $file"
      cat -- "$file" 2>&1
    done
  } | sha256sum | cut -c1-16
}

# SIMULATION RESULT
top_simulation_checks() {
  local run_dir=$1 status=$2 line
  while IFS= read -r line; do checks+=("$line"); done < <(grep '^CHECK ' "$run_dir/sim.log")
  if [[ $status -ne 0 ]] || ! grep -q '^RESULT ' "$run_dir/sim.log"; then
    tail -5 "$run_dir/sim.log"
    fail simulation_completed "exit status $status, log $run_dir/sim.log"
    finish
  fi
}

# A loop rather than a pipe into grep -q, whose early exit would fail the pipe under pipefail
# once the check lines pass the pipe buffer
has_check() {
  local line
  for line in "${checks[@]}"; do
    [[ $line =~ $1 ]] && return 0
  done
  return 1
}

# REFERENCE MODEL AND STREAM COMPARISON
top_compare() {
  local run_dir=$1 limit=$2 groups=$3 model=$build/model/snn_model line name
  mkdir -p "$build/model"
  exec 8> "$build/model.lock"
  flock 8
  if ! make -C "$root/model" BUILD="$build/model" "$model" > "$build/model_build.log" 2>&1 || [[ ! -x $model ]]; then
    fail model_available "$model not built, see $build/model_build.log"
    finish
  fi
  flock -u 8
  local model_flags=(--image "$image" --in "$run_dir/model_in.txt" --out "$run_dir/model_out.txt"
                     --origin "$run_dir/model_origin.txt")
  [[ -n $drop_counters ]] && model_flags+=(--counters "$run_dir/model_counters.txt")
  if ! "$model" "${model_flags[@]}" > "$run_dir/model.log" 2>&1; then
    fail model_run "see $run_dir/model.log"
    finish
  fi

  local compare_flags=(--image "$image" --model-out "$run_dir/model_out.txt" --bridge-out "$run_dir/bridge_out.txt"
                       --origin "$run_dir/model_origin.txt" --send-times "$run_dir/send_times.txt"
                       --time-trace "$run_dir/time_trace.txt")
  [[ -n $limit ]] && compare_flags+=(--latency-limit-us "$limit")
  [[ -n $groups ]] && compare_flags+=(--latency-groups $groups)
  [[ -n $drop_counters ]] && compare_flags+=(--model-counters "$run_dir/model_counters.txt"
                                             --read-counters "$run_dir/drop_counters.txt")
  while IFS= read -r line; do checks+=("$line"); done < <(python3 "$root/tb/compare_streams.py" "${compare_flags[@]}" \
    2>&1 | grep -E '^CHECK |Error')
  local expected=(model_group0 latency marker_latency)
  [[ -n $drop_counters ]] && expected+=(drop_counters)
  for name in "${expected[@]}"; do
    if ! has_check "^CHECK [A-Z]* $name "; then
      fail "$name" "comparator produced no $name result"
    fi
  done
}
