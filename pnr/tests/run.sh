#!/usr/bin/env bash
set -uo pipefail
build=${1:?usage: run.sh BUILD_DIR}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mkdir -p "$build"
build=$(cd "$build" && pwd)
passed=0
failed=0

# RESULT BOOKKEEPING
result() {
  if [ "$2" = ok ]; then
    echo "pass  $1"
    passed=$((passed + 1))
  else
    echo "FAIL  $1: $2"
    failed=$((failed + 1))
  fi
}

# Runs the check, then wants its exit code and a line matching the pattern.
expect() {
  local name=$1 code=$2 pattern=$3
  shift 3
  python3 "$root/pnr/path_check.py" "$@" > "$build/$name.txt" 2>&1
  local status=$?
  if [ "$status" -ne "$code" ]; then
    result "$name" "exit $status, wanted $code ($build/$name.txt)"
  elif ! grep -q -- "$pattern" "$build/$name.txt"; then
    result "$name" "no line matching '$pattern' ($build/$name.txt)"
  else
    result "$name" ok
  fi
}

contains() {
  if grep -q -- "$3" "$build/$2.txt"; then result "$1" ok; else result "$1" "no line matching '$3' in $build/$2.txt"; fi
}

# DESIGNS
# EHXPLLL is read from the yosys cell library as a black box so that its
# parameters elaborate.
cells_bb=$(yosys-config --datdir)/ecp5/cells_bb.v
common=$(printf "$root/rtl/common/%s.sv " sync_bit reset_sync gray_time_sync cdc_fifo sync_fifo)

for design in cdc_good cdc_raw; do
  out=$build/$design
  rm -rf "$out"
  mkdir -p "$out"
  sources="$here/$design.sv"
  [ "$design" = cdc_good ] && sources="$common $sources"
  if ! yosys -q -l "$out/yosys.log" -p "read_slang --blackboxed-module EHXPLLL $cells_bb $sources --top $design
      synth_ecp5 -top $design -json $out/synth.json" > /dev/null; then
    result "synthesize $design" "yosys failed ($out/yosys.log)"
    continue
  fi
  if ! nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --seed 1 \
      --json "$out/synth.json" --lpf "$here/$design.lpf" \
      --sdf "$out/routed.sdf" --write "$out/routed.json" --report "$out/report.json" \
      --log "$out/nextpnr.log" -q > /dev/null 2>&1; then
    result "place and route $design" "nextpnr failed ($out/nextpnr.log)"
    continue
  fi
  result "build $design" ok
done

good="--routed $build/cdc_good/routed.json --sdf $build/cdc_good/routed.sdf"
raw="--routed $build/cdc_raw/routed.json --sdf $build/cdc_raw/routed.sdf"

# VERDICTS ON THE DESIGNS
expect good_passes 0 "Result: passed" $good --clocks "$here/cdc_good.lpf"
contains good_gray_synchronizer good_passes "u_count.meta .* synchronizer"
contains good_bit_synchronizer good_passes "u_level.chain .* synchronizer"
contains good_queue_read good_passes "u_queue.rd_data .* memory read"
contains good_reset_path good_passes "u_eng_reset.chain .* reset synchronizer"
contains good_pll_domain good_passes "eng_clk .* PLL output"
contains good_local_ram good_passes "eng_clk .* TRELLIS_COMB"
expect raw_fails 1 "unsynchronized crossing clk_a -> usb_clk sampled" $raw --clocks "$here/cdc_raw.lpf"
contains raw_counter_unsynchronized raw_fails "sampled .* UNSYNCHRONIZED"
contains raw_lone_flop raw_fails "flag_meta .* FEEDS LOGIC"
contains raw_foreign_reset raw_fails "clk_a *usb_clk .* UNSYNCHRONIZED$"

# BAD INPUTS
sed -E '/SETUPHOLD/s/\([^()]*\)\)$/(0:0:5000))/' "$build/cdc_good/routed.sdf" > "$build/hold_5ns.sdf"
expect hold_fails 1 "hold fails in" --routed "$build/cdc_good/routed.json" --sdf "$build/hold_5ns.sdf" \
  --clocks "$here/cdc_good.lpf"

printf 'osc_25m 25\nusb_clk 2000\neng_clk 75\n' > "$build/fast_usb.txt"
expect bound_fails 1 "OVER BOUND" $good --clocks "$build/fast_usb.txt"

printf 'osc_25m 25\nusb_clk 100\n' > "$build/no_eng.txt"
expect unknown_clock 2 "has no frequency" $good --clocks "$build/no_eng.txt"

printf 'usb_clk 100\neng_clk at 75\n' > "$build/bad_line.txt"
expect clocks_unparsed 2 "not understood" $good --clocks "$build/bad_line.txt"

printf 'FREQUENCY NET "eng_clk" 75 MHZ;\nFREQUENCY PORT "usb_clk" 100 MHZ;\nCLOCKS ARE FINE;\n' > "$build/bad_lpf.lpf"
expect lpf_unparsed 2 "not understood" $good --clocks "$build/bad_lpf.lpf"

awk '/INTERCONNECT/ && /\/Q / && !dropped {dropped = 1; next} {print}' "$build/cdc_good/routed.sdf" > "$build/dropped.sdf"
expect sdf_missing_delay 2 "no INTERCONNECT delay" --routed "$build/cdc_good/routed.json" \
  --sdf "$build/dropped.sdf" --clocks "$here/cdc_good.lpf"

awk 'NR == 40 {print "        (COND garbage)"} {print}' "$build/cdc_good/routed.sdf" > "$build/garbage.sdf"
expect sdf_unparsed 2 "not understood" --routed "$build/cdc_good/routed.json" --sdf "$build/garbage.sdf" \
  --clocks "$here/cdc_good.lpf"

# One LUT input is redriven from its own output
awk '!looped && /INTERCONNECT/ && match($3, /LUT4_Z[^ ]*\/A$/) {
       cell = substr($3, 1, length($3) - 2); $2 = cell "/F"; looped = 1 } {print}' \
  "$build/cdc_good/routed.sdf" > "$build/loop.sdf"
expect sdf_loop 2 "combinational loop" --routed "$build/cdc_good/routed.json" --sdf "$build/loop.sdf" \
  --clocks "$here/cdc_good.lpf"

expect files_mismatched 2 "not in the SDF" --routed "$build/cdc_good/routed.json" --sdf "$build/cdc_raw/routed.sdf" \
  --clocks "$here/cdc_good.lpf"

expect sdf_missing 2 "cannot read SDF" --routed "$build/cdc_good/routed.json" --sdf "$build/none.sdf" \
  --clocks "$here/cdc_good.lpf"

expect related_periods 2 "differ in period" $good --clocks "$here/cdc_good.lpf" --related usb_clk eng_clk 1

# RELATED CLOCKS
# With both clocks at 100 MHz the crossings can be timed as one clock pair.
# A 0.5 ns shift leaves less than the routed delay, so setup must fail.
printf 'osc_25m 25\nusb_clk 100\neng_clk 100\n' > "$build/same_period.txt"
expect related_met 0 "usb_clk  eng_clk .* met" $good --clocks "$build/same_period.txt" --related usb_clk eng_clk 2.5
expect related_fails 1 "related clocks usb_clk to eng_clk" $good --clocks "$build/same_period.txt" \
  --related usb_clk eng_clk 0.5

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
