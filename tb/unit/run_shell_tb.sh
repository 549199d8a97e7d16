#!/usr/bin/env bash
# Lint, read and simulate the common and shell blocks. Usage: run_shell_tb.sh [build_dir]
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${SHELL_RTL:-$repo/rtl}
build=$(mkdir -p "${1:-${TMPDIR:-/tmp}/shell_tb}" && cd "${1:-${TMPDIR:-/tmp}/shell_tb}" && pwd)
models=$repo/tb/models/ecp5_sim.sv
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "ok $1"; }
fail() { failed=$((failed + 1)); echo "not ok $1"; }

for tool in verilator iverilog yosys yosys-config timeout; do
  command -v "$tool" >/dev/null || fail "tool $tool missing"
done
[ -f "$models" ] || fail "primitive models $models missing"

datdir=$(yosys-config --datdir 2>/dev/null)
cells=$datdir/ecp5/cells_bb.v
[ -f "$cells" ] || fail "primitive library $cells missing"

pkg=$rtl/pkg/snn_pkg.sv
common=$(echo "$rtl"/common/*.sv)
shell=$(echo "$rtl"/shell/*.sv)

# LINT
cat > "$build/lib.vlt" <<VLT
\`verilator_config
lint_off -file "$datdir/*"
lint_off -file "$models"
lint_off -rule ZERODLY -file "$models"
lint_off -rule UNUSEDPARAM -file "$pkg"
lint_off -rule TIMESCALEMOD
VLT

for file in $common $shell; do
  module=$(basename "$file" .sv)
  case $module in
    clock_gen|usb_clock_gen|link_rx_phy) library=$cells ;;
    hyperram_phy)          library=$models ;;
    *)                     library= ;;
  esac
  if verilator --lint-only -Wall "$build/lib.vlt" $library "$pkg" -y "$rtl/common" -y "$rtl/shell" \
       "$file" --top-module "$module" > "$build/lint_$module.log" 2>&1; then
    pass "verilator lint $module"
  else
    fail "verilator lint $module (see $build/lint_$module.log)"
  fi

  if iverilog -g2012 -o "$build/iverilog_$module.vvp" -s "$module" "$pkg" $common $shell "$models" \
       > "$build/iverilog_$module.log" 2>&1; then
    pass "iverilog $module"
  else
    fail "iverilog $module (see $build/iverilog_$module.log)"
  fi

  if yosys -q -l "$build/slang_$module.log" -p "read_verilog -lib +/ecp5/cells_io.vh; read_slang --empty-blackboxes $repo/synth/primitives.sv -v $cells $pkg $common $shell --top $module" \
       > /dev/null 2>&1; then
    pass "yosys read_slang $module"
  else
    fail "yosys read_slang $module (see $build/slang_$module.log)"
  fi
done

# UNIT TESTBENCHES
run_tb() {
  local name=$1 top=$2; shift 2
  local dir=$build/$name
  rm -rf "$dir"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir "$dir" -o sim \
         --top-module "$top" "$@" > "$build/$name.build.log" 2>&1; then
    fail "$name builds (see $build/$name.build.log)"
    return
  fi
  timeout 900 "$dir/sim" > "$build/$name.log" 2>&1
  local status=$?
  grep -E "^(not )?ok " "$build/$name.log" | sed "s/^\(not \)\{0,1\}ok /&$name: /"
  local good bad
  good=$(grep -c "^ok " "$build/$name.log")
  bad=$(grep -c "^not ok " "$build/$name.log")
  passed=$((passed + good))
  failed=$((failed + bad))
  if [ "$status" -ne 0 ] || ! grep -qE "^ok |^not ok " "$build/$name.log" || ! grep -q "finish" "$build/$name.log"; then
    fail "$name ran to its end (exit $status, see $build/$name.log)"
  fi
}

tb=$repo/tb/unit

run_tb cdc_fifo_16 shell_cdc_fifo_tb "$pkg" $common "$tb/shell_cdc_fifo_tb.sv"
run_tb cdc_fifo_512_fast_read shell_cdc_fifo_tb -GDEPTH_LOG2=9 -GWR_HALF_PS=6667 -GRD_HALF_PS=4999 \
  "$pkg" $common "$tb/shell_cdc_fifo_tb.sv"
run_tb cdc_fifo_16_slow_read shell_cdc_fifo_tb -GDEPTH_LOG2=4 -GWR_HALF_PS=3803 -GRD_HALF_PS=7001 \
  "$pkg" $common "$tb/shell_cdc_fifo_tb.sv"

# Full-rate bursts at the clock ratios of the design, with and without the registered write
burst_tb=("$pkg" $common "$tb/shell_cdc_burst_tb.sv")
run_tb cdc_burst_stage_100_75 shell_cdc_burst_tb -GWRITE_STAGE=1 -GDEPTH_LOG2=10 -GWR_HALF_PS=5000.0 \
  -GRD_HALF_PS=6666.667 "${burst_tb[@]}"
run_tb cdc_burst_stage_75_100 shell_cdc_burst_tb -GWRITE_STAGE=1 -GDEPTH_LOG2=10 -GWR_HALF_PS=6666.667 \
  -GRD_HALF_PS=5000.0 "${burst_tb[@]}"
run_tb cdc_burst_stage_drift shell_cdc_burst_tb -GWRITE_STAGE=1 -GDEPTH_LOG2=10 -GWR_HALF_PS=5000.0 \
  -GRD_HALF_PS=5000.0 -GDRIFT_PPM=300.0 "${burst_tb[@]}"
run_tb cdc_burst_rx_drift shell_cdc_burst_tb -GWRITE_STAGE=0 -GDEPTH_LOG2=9 -GWR_HALF_PS=5000.0 \
  -GRD_HALF_PS=5000.0 -GDRIFT_PPM=300.0 "${burst_tb[@]}"
run_tb cdc_burst_out_75_100 shell_cdc_burst_tb -GWRITE_STAGE=0 -GDEPTH_LOG2=9 -GWIDTH=32 -GWR_HALF_PS=6666.667 \
  -GRD_HALF_PS=5000.0 "${burst_tb[@]}"

run_tb reg_cdc shell_reg_cdc_tb "$pkg" $common "$tb/shell_reg_cdc_tb.sv"
run_tb link_rx shell_link_rx_tb "$pkg" "$rtl/common/reg_slave.sv" "$rtl/shell/link_rx.sv" "$tb/shell_link_rx_tb.sv"
run_tb channel_path shell_channel_path_tb "$pkg" $common "$rtl/shell/spill_ring.sv" "$rtl/shell/channel_path.sv" \
  "$tb/shell_channel_path_tb.sv"
run_tb link_monitor shell_link_monitor_tb "$rtl/shell/time_base.sv" "$rtl/shell/link_monitor.sv" \
  "$tb/shell_link_monitor_tb.sv"
run_tb reset_status shell_reset_status_tb "$pkg" $common "$rtl/shell/reset_ctrl.sv" "$rtl/shell/status_path.sv" \
  "$tb/shell_reset_status_tb.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
