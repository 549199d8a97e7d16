#!/usr/bin/env bash
set -u

build=${1:?build folder}
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
tb=$root/tb
mkdir -p "$build"
passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2 (see $3)"
  fi
}

package=$rtl/pkg/snn_pkg.sv
merger_files="$rtl/common/tile_mask.sv $rtl/output/fire_fifo.sv $rtl/output/output_merger.sv"
usb_files="$rtl/common/reg_cdc.sv $rtl/output/usb_bridge.sv $rtl/output/reg_master.sv $rtl/output/usb_regs.sv"

# LINT
# The package carries constants that no single unit uses.
printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/snn_pkg.sv"\n' > "$build/package.vlt"

for target in "output_merger -GSTEREO=0" "output_merger -GSTEREO=1" "usb_bridge" "reg_master" \
              "usb_regs -GFLASH_PRIMITIVE=0"; do
  set -- $target
  log=$build/lint_$1${2:+_${2#-G}}.log
  verilator --lint-only -Wall "$build/package.vlt" $package $merger_files $usb_files --top-module "$@" > "$log" 2>&1
  record $? "verilator lint $target" "$log"
done

for target in "output_merger -Poutput_merger.STEREO=0" "output_merger -Poutput_merger.STEREO=1" "usb_bridge" \
              "reg_master" "usb_regs"; do
  set -- $target
  log=$build/iverilog_$1${2:+_${2#*.}}.log
  iverilog -g2012 -o "$build/$1.vvp" -s "$@" $package $merger_files $usb_files "$tb/models/ecp5_sim.sv" > "$log" 2>&1
  record $? "iverilog -g2012 $target" "$log"
done

# The merger's mask copy places a DP16KD, which read_slang takes from its black box declaration.
for target in output_merger usb_bridge reg_master usb_regs; do
  log=$build/slang_$target.log
  yosys -q -l "$log" -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang --top $target $root/synth/primitives.sv $package $merger_files $usb_files;
                         hierarchy -check -top $target" > /dev/null 2>&1
  record $? "yosys read_slang $target" "$log"
done

# BRIDGE PADS IN I/O FLOPS
# Every pad input of usb_bridge must reach exactly one flop's data input and nothing else, and every
# pad output must come straight from a flop that drives nothing else, as an I/O cell holds it.
log=$build/io_registers.log
yosys -q -l "$log" -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang --top usb_bridge $package $usb_files;
                       hierarchy -check -top usb_bridge; proc; flatten; opt_clean; opt_dff; opt_clean;
                       write_json $build/usb_bridge_io.json" > /dev/null 2>&1 &&
  python3 "$tb/unit/io_registers.py" "$build/usb_bridge_io.json" --top usb_bridge \
    --inputs data_in be_in txe_n rxf_n --outputs data_out data_hiz be_out be_hiz wr_n rd_n oe_n siwu_n >> "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL) io_registers' "$log"
record $status "usb_bridge pads held in I/O flops" "$log"

# UNIT TESTBENCHES
# A testbench passes only when it exits cleanly and its own summary reports no failure.
run_testbench() {
  local name=$1 top=$2
  shift 2
  local dir=$build/$name
  verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    --top-module "$top" -Mdir "$dir" "$@" > "$build/$name.build.log" 2>&1
  if [ $? -ne 0 ]; then
    record 1 "$name builds" "$build/$name.build.log"
    return
  fi
  timeout 600 "$dir/V$top" > "$build/$name.log" 2>&1
  local status=$?
  grep -E "^FAIL|passed, .* failed|^  " "$build/$name.log"
  local summary
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/$name.log" | tail -n 1)
  [ $status -eq 0 ] && [ -n "$summary" ] && [ "${summary#* passed, }" = "0 failed" ]
  record $? "$name" "$build/$name.log"
}

run_testbench merger_mono output_merger_tb -GSTEREO=0 $package $merger_files "$tb/unit/output_merger_tb.sv"
run_testbench merger_stereo output_merger_tb -GSTEREO=1 $package $merger_files "$tb/unit/output_merger_tb.sv"
run_testbench bridge output_bridge_tb $package $usb_files "$tb/models/ecp5_sim.sv" "$tb/unit/output_bridge_tb.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
