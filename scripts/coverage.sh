#!/usr/bin/env bash
set -u -o pipefail

if [[ $# -lt 1 ]]; then
  echo "usage: $0 <build dir> [case file ...]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/tb/top_common.sh" || exit 1
mkdir -p "$1"
build=$(cd "$1" && pwd)/coverage
shift
mkdir -p "$build"
minimum=${COVERAGE_MIN:-90}
jobs=${COVERAGE_JOBS:-4}

coverage_fail() {
  echo "CHECK FAIL line_coverage $1"
  exit 1
}

# CASE LIST
cd "$root"
cases=()
if [[ $# -gt 0 ]]; then
  for file in "$@"; do
    [[ -r $file ]] || coverage_fail "cannot read case file $file"
    cases+=("$(cd "$(dirname "$file")" && pwd)/$(basename "$file")")
  done
else
  for file in tests/cases/*.txt; do cases+=("$root/$file"); done
fi
[[ ${#cases[@]} -gt 0 ]] || coverage_fail "no case files"

# Cases that start module time elsewhere need their own build
declare -A variant_of
for file in "${cases[@]}"; do
  top_case_header "$file" || coverage_fail "$header_error"
  variant_of[$file]=$case_image-${time_start_us:-0}
done

# SOURCES AND FLAGS, AS IN THE TOP-LEVEL RUN
top_rtl_sources

# Only the RTL is instrumented, which keeps the testbench and models at full speed
config=$build/coverage.vlt
printf '`verilator_config\ncoverage_off -file "tb/*"\n' > "$config"

# BUILDS
declare -A binary_of
for variant in $(printf '%s\n' "${variant_of[@]}" | sort -u); do
  image=${variant%-*}
  start=${variant#*-}
  top_verilator_flags "$image" 4
  verilator_flags+=(--coverage-line)
  [[ $start != 0 ]] && verilator_flags+=(-GTIME_START_US=$start)
  object_dir=$build/verilator/$variant-$(top_build_key "$config" "${sources[@]}")
  binary_of[$variant]=$object_dir/Vtb_top
  if [[ ! -x ${binary_of[$variant]} ]]; then
    echo "building $variant"
    mkdir -p "$object_dir"
    if ! verilator "${verilator_flags[@]}" -Mdir "$object_dir" -o Vtb_top "$config" "${sources[@]}" \
         > "$object_dir/build.log" 2>&1; then
      grep -E '%Error' "$object_dir/build.log" | head -20
      coverage_fail "build of $variant failed, see $object_dir/build.log"
    fi
  fi
done

# SIMULATIONS
# Each case is judged as in the top-level run, by the testbench's checks and the comparison with
# the reference model, and its coverage counts only if the case passes.
run_case() {
  local file=$1 binary=$2 run_dir=$3 status
  mkdir -p "$run_dir"
  rm -f "$run_dir"/coverage.dat "$run_dir"/model_in.txt "$run_dir"/bridge_out.txt "$run_dir"/model_out.txt \
    "$run_dir"/send_times.txt "$run_dir"/model_origin.txt "$run_dir"/time_trace.txt \
    "$run_dir"/drop_counters.txt "$run_dir"/model_counters.txt
  timeout "${TB_TIMEOUT:-900}" "$binary" +case="$file" +model_in="$run_dir/model_in.txt" \
    +out="$run_dir/bridge_out.txt" +send_times="$run_dir/send_times.txt" +time_trace="$run_dir/time_trace.txt" \
    +drop_counters="$run_dir/drop_counters.txt" \
    +verilator+coverage+file+"$run_dir/coverage.dat" > "$run_dir/sim.log" 2>&1
  status=$?
  (
    source "$root/tb/top_common.sh"
    top_case_header "$file" || { fail case_header "$header_error"; finish; }
    image=$case_image
    top_simulation_checks "$run_dir" "$status"
    [[ -s $run_dir/coverage.dat ]] || fail coverage_file "no coverage file in $run_dir"
    if [[ ! -s $run_dir/model_in.txt || ! -s $run_dir/bridge_out.txt ]]; then
      fail simulation_outputs "model input or bridge output missing in $run_dir"
      finish
    fi
    top_compare "$run_dir" "$latency_limit_us" "$latency_groups"
    finish
  ) > "$run_dir/checks.log" 2>&1
  if [[ $? -ne 0 ]]; then
    [[ -e $run_dir/coverage.dat ]] && mv "$run_dir/coverage.dat" "$run_dir/coverage_failed_case.dat"
    echo "FAILED $(basename "$file"): $(grep -m 3 '^CHECK FAIL' "$run_dir/checks.log" | tr '\n' ' ')see $run_dir/checks.log"
  else
    echo "passed $(basename "$file"), $(tail -1 "$run_dir/checks.log")"
  fi
}
export -f run_case
export root build

list=$build/runs.txt
rm -rf "$build/runs"
: > "$list"
for file in "${cases[@]}"; do
  variant=${variant_of[$file]}
  printf '%s %s %s\n' "$file" "${binary_of[$variant]}" "$build/runs/$(basename "$file" .txt)-${variant%-*}" >> "$list"
done
start_time=$SECONDS
xargs -P "$jobs" -n 3 bash -c 'run_case "$@"' _ < "$list" | tee "$build/runs.log"
echo "simulations took $((SECONDS - start_time)) s with $jobs jobs"
failures=()
case_failures=$(grep -c '^FAILED ' "$build/runs.log")
(( case_failures == 0 )) || failures+=("$case_failures of ${#cases[@]} cases failed")
(( $(grep -c -E '^(FAILED|passed) ' "$build/runs.log") == ${#cases[@]} )) ||
  failures+=("not every case reported a result")

# UNIT TESTBENCHES
# A verilator shim adds line coverage to every binary that the unit scripts build, and wraps each
# binary so that every run writes a coverage file of its own.
unit_data=$build/units/data
rm -rf "$build/units"
mkdir -p "$build/units/bin" "$unit_data"
real=$(command -v verilator) || coverage_fail "verilator not found"
printf '#!/usr/bin/env bash\nreal=%q\ndata=%q\n' "$real" "$unit_data" > "$build/units/bin/verilator"
cat >> "$build/units/bin/verilator" <<'EOF'
[[ " $* " == *" --binary "* ]] || exec "$real" "$@"
object_dir=obj_dir output= top=
arguments=("$@")
for ((i = 0; i < $#; i++)); do
  case ${arguments[i]} in
    -Mdir|--Mdir) object_dir=${arguments[i + 1]} ;;
    -o) output=${arguments[i + 1]} ;;
    --top-module|--top) top=${arguments[i + 1]} ;;
  esac
done
"$real" --coverage-line "$@" || exit
binary=${output:-V$top}
[[ $binary == /* ]] || binary=$object_dir/$binary
[[ -x $binary ]] || { echo "coverage shim: no binary $binary" >&2; exit 1; }
mv "$binary" "$binary.bin"
printf '#!/usr/bin/env bash\nexec %q +verilator+coverage+file+%q/$$-$RANDOM.dat "$@"\n' "$binary.bin" "$data" > "$binary"
chmod +x "$binary"
EOF
chmod +x "$build/units/bin/verilator"

run_unit() {
  local script=$1 folder=$2 name status
  name=$(basename "$script" .sh)
  PATH="$folder/bin:$PATH" bash "$script" "$folder/$name" > "$folder/$name.log" 2>&1
  status=$?
  if [[ $status -eq 0 ]]; then
    echo "unit $name passed, $(tail -1 "$folder/$name.log")"
  else
    echo "FAILED unit $name exit $status, $(tail -1 "$folder/$name.log")"
  fi
}
export -f run_unit

unit_files=()
if [[ ${COVERAGE_UNITS:-1} == 1 ]]; then
  start_time=$SECONDS
  printf '%s\n' tb/unit/run_*.sh | xargs -P 2 -I{} bash -c 'run_unit "$1" "$2"' _ {} "$build/units" \
    | tee "$build/units.log"
  echo "unit testbenches took $((SECONDS - start_time)) s"
  unit_failures=$(grep -c '^FAILED ' "$build/units.log")
  (( unit_failures == 0 )) || failures+=("$unit_failures unit testbenches failed")
  unit_files=("$unit_data"/*.dat)
  [[ -s ${unit_files[0]} ]] || coverage_fail "unit testbenches wrote no coverage files"
fi

# MERGE AND REPORT
# Coverage is still reported when a case fails, without that case, and the step then fails.
top_files=()
for file in "$build"/runs/*/coverage.dat; do [[ -s $file ]] && top_files+=("$file"); done
(( ${#top_files[@]} > 0 )) || coverage_fail "no coverage files; ${failures[*]:-}"
verilator_coverage --write "$build/top.dat" "${top_files[@]}" > "$build/merge.log" 2>&1 ||
  coverage_fail "verilator_coverage merge failed, see $build/merge.log"
verilator_coverage --write "$build/merged.dat" "${top_files[@]}" "${unit_files[@]}" >> "$build/merge.log" 2>&1 ||
  coverage_fail "verilator_coverage merge failed, see $build/merge.log"
verilator_coverage --annotate "$build/annotated" --annotate-min 1 "$build/merged.dat" > "$build/annotate.log" 2>&1 ||
  coverage_fail "verilator_coverage annotate failed, see $build/annotate.log"
python3 "$root/scripts/coverage_report.py" --root "$root" --total-only "$build/top.dat" | sed 's/^/top-level testbench alone: /'
python3 "$root/scripts/coverage_report.py" --root "$root" --minimum "$minimum" "$build/merged.dat"
report_status=$?
if (( ${#failures[@]} > 0 )); then
  echo "CHECK FAIL coverage_cases $(IFS=,; echo "${failures[*]}")"
  exit 1
fi
exit $report_status
