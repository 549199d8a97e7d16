#!/usr/bin/env bash
set -u -o pipefail

image=${1:-}
build=${2:-}
if [[ $# -lt 2 || $# -gt 3 || ( $image != mono && $image != stereo ) ]]; then
  echo "usage: $0 <mono|stereo> <build dir> [case file]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
source "$root/tb/top_common.sh" || exit 1
mkdir -p "$build"
build=$(cd "$build" && pwd)/$image
mkdir -p "$build"
case_file=${3:-$root/tests/cases/sustained_25m_$image.txt}
stereo=0
[[ $image == stereo ]] && stereo=1

# CASE HEADER
# Read before synthesis, so that a bad header fails at once
if ! top_case_header "$case_file"; then
  fail case_header "$header_error"
  finish
fi
if [[ $case_image != "$image" || -n $time_start_us ]]; then
  fail case_header "$case_file is not a $image case at module time 0"
  finish
fi
case_file=$(cd "$(dirname "$case_file")" && pwd)/$(basename "$case_file")

# SYNTHESIS
# NETLIST names a synth.json from synth/synth.sh; without it the image is synthesized here
netlist_json=${NETLIST:-}
if [[ -z $netlist_json ]]; then
  netlist_json=$build/synth/synth.json
  if ! TMPDIR=${TMPDIR:-/tmp} bash "$root/synth/synth.sh" "$image" "$build/synth" > "$build/synth.out" 2>&1; then
    fail netlist_synthesis "see $build/synth.out"
    finish
  fi
fi
if [[ ! -s $netlist_json ]]; then
  fail netlist_synthesis "no netlist at $netlist_json"
  finish
fi

# VERILOG NETLIST AND PROBE WRAPPER
# The bridge's tristate buffers stay generic cells in synthesis and are written out as assigns.
# Bidirectional TRELLIS_IO cells become BB, the buffer of the RTL run, because Verilator cannot
# build the yosys model's test of T against z.
netlist=$build/netlist.v
if ! yosys -q -l "$build/write_verilog.log" -p "
    read_json $netlist_json
    delete t:\$scopeinfo
    rename snn_top snn_top_netlist
    hierarchy -top snn_top_netlist
    techmap -map +/simcells.v t:\$_TBUF_
    select -assert-none t:TRELLIS_IO t:TRELLIS_IO r:DIR=BIDIR %i %d
    setparam -unset DIR t:TRELLIS_IO
    chtype -map TRELLIS_IO BB
    write_verilog -noattr $netlist" > /dev/null 2>&1; then
  fail netlist_write "see $build/write_verilog.log"
  finish
fi
if ! python3 "$root/tb/netlist/make_wrapper.py" --netlist "$netlist" --stereo $stereo \
     --out "$build/wrapper.sv" > "$build/wrapper.log" 2>&1; then
  fail netlist_probes "$(tail -1 "$build/wrapper.log")"
  finish
fi

# BUILD
# The yosys cell models are read without their I/O buffer files, whose BB, IB and OB would
# clash with the timed ones in ecp5_sim.sv, and without cells_sim.v, whose DP16KD is empty.
cells=$(yosys-config --datdir)/ecp5
cd "$root"
sources=("$cells/common_sim.vh" "$cells/ccu2c_sim.vh" tb/netlist/ecp5_ram_mult.sv tb/models/ecp5_sim.sv
         "$netlist" "$build/wrapper.sv" rtl/pkg/snn_pkg.sv "${top_model_sources[@]}" "${top_bench_sources[@]}")
for file in "${sources[@]}"; do
  if [[ ! -r $file ]]; then
    fail netlist_build "missing $file"
    finish
  fi
done
object_dir=$build/verilator
rm -rf "$object_dir"
top_verilator_flags "$image" 4
verilator_flags+=(-Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP +define+NO_INCLUDES
                  +define+TB_FLASH_SCK=dut.u_core.flash_sck +define+TB_CREDIT_RETURN=2\'b00
                  +define+TB_STATUS_VALID=1\'b0 +define+TB_NO_ENG_FILL)
start=$SECONDS
if ! verilator "${verilator_flags[@]}" -Mdir "$object_dir" -o Vtb_top "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  fail netlist_build "see $build/build.log"
  finish
fi
echo "netlist build took $((SECONDS - start)) s"

# SIMULATION
run_dir=$build/run
rm -rf "$run_dir"
mkdir -p "$run_dir"
start=$SECONDS
timeout "${TB_TIMEOUT:-7200}" "$object_dir/Vtb_top" +case="$case_file" +model_in="$run_dir/model_in.txt" \
  +out="$run_dir/bridge_out.txt" +send_times="$run_dir/send_times.txt" +time_trace="$run_dir/time_trace.txt" \
  > "$run_dir/sim.log" 2>&1
status=$?
echo "netlist simulation of $(basename "$case_file") took $((SECONDS - start)) s"
top_simulation_checks "$run_dir" "$status"
if [[ ! -s $run_dir/model_in.txt || ! -s $run_dir/bridge_out.txt ]]; then
  fail simulation_outputs "model input or bridge output missing in $run_dir"
  finish
fi

# REFERENCE MODEL AND COMPARISON
top_compare "$run_dir" "$latency_limit_us" "$latency_groups"
finish
