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

# Wants the exit code and a line matching the pattern in the named output.
judge() {
  local name=$1 code=$2 pattern=$3 status=$4
  if [ "$status" -ne "$code" ]; then
    result "$name" "exit $status, wanted $code ($build/$name.txt)"
  elif ! grep -q -- "$pattern" "$build/$name.txt"; then
    result "$name" "no line matching '$pattern' ($build/$name.txt)"
  else
    result "$name" ok
  fi
}

# Runs the check, then judges it
expect() {
  local name=$1 code=$2 pattern=$3
  shift 3
  python3 "$root/pnr/path_check.py" "$@" > "$build/$name.txt" 2>&1
  judge "$name" "$code" "$pattern" $?
}

contains() {
  if grep -q -- "$3" "$build/$2.txt"; then result "$1" ok; else result "$1" "no line matching '$3' in $build/$2.txt"; fi
}

# DESIGNS
# EHXPLLL and DCCA are read from the yosys cell library as black boxes so
# that their parameters elaborate.
cells_bb=$(yosys-config --datdir)/ecp5/cells_bb.v
common=$(printf "$root/rtl/common/%s.sv " sync_bit reset_sync gray_time_sync cdc_fifo sync_fifo)

for design in cdc_good cdc_raw ck_related bridge_pins; do
  out=$build/$design
  rm -rf "$out"
  mkdir -p "$out"
  sources="$here/$design.sv"
  [ "$design" = cdc_good ] && sources="$common $sources"
  [ "$design" = bridge_pins ] && sources="$root/rtl/shell/usb_clock_gen.sv $sources"
  place=()
  [ -f "$here/${design}_place.py" ] && place=(--pre-place "$here/${design}_place.py")
  if ! yosys -q -l "$out/yosys.log" -p "read_verilog -lib +/lattice/cells_io.vh
      read_slang --blackboxed-module EHXPLLL --blackboxed-module DCCA $cells_bb $sources --top $design
      synth_ecp5 -top $design -json $out/synth.json" > /dev/null; then
    result "synthesize $design" "yosys failed ($out/yosys.log)"
    continue
  fi
  if ! nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --seed 1 "${place[@]}" \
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
related="--routed $build/ck_related/routed.json --sdf $build/ck_related/routed.sdf"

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

expect related_periods 2 "differ in period" $good --clocks "$here/cdc_good.lpf" --related usb_clk eng_clk 90 \
  --phase-error 0.2

# RELATED CLOCKS
# With both clocks at 100 MHz the crossings can be timed as one clock pair.
# An 18 degree shift (0.5 ns) leaves less than the routed delay, so setup must fail.
printf 'osc_25m 25\nusb_clk 100\neng_clk 100\n' > "$build/same_period.txt"
expect related_met 0 "usb_clk  eng_clk .* met$" $good --clocks "$build/same_period.txt" \
  --related usb_clk eng_clk 90 --phase-error 0.2
expect related_fails 1 "related transfer .* usb_clk -> eng_clk: routed" $good --clocks "$build/same_period.txt" \
  --related usb_clk eng_clk 18 --phase-error 0.2
expect related_no_error 2 "need --phase-error" $good --clocks "$build/same_period.txt" --related usb_clk eng_clk 90

# FLOW SETTINGS ON THE CK ENABLE FIXTURE
# The fixture is run with the related-clock settings of pnr.sh. Controller A's
# pair is short and must meet the limit. Controller B's routes to between a
# quarter and a half period, so it must fail, and a shift or phase error
# eased in pnr.sh makes this test fail.
if python3 "$here/flow_settings.py" "$root/pnr/pnr.sh" > "$build/flow_settings.txt" 2> "$build/flow_settings.err"; then
  mapfile -t flow < "$build/flow_settings.txt"
  expect flow_ck_far_fails 1 "related transfer u_hr_phy_b hr_clk -> hr_clk90: routed" $related \
    --clocks "$here/ck_related.lpf" "${flow[@]}"
  contains flow_ck_far_over flow_ck_far_fails "^u_hr_phy_b .* OVER LIMIT$"
  contains flow_ck_near_met flow_ck_far_fails "^u_hr_phy_a .* met$"
  contains flow_ck_limit flow_ck_far_fails "hr_clk to hr_clk90: 90 degrees of 10.000 ns is 2.500 ns"

  # The phase error may not fall below the 0.2 ns of the HyperRAM timing budget
  error=$(sed -n 's/.* less \([0-9.]*\) ns PLL phase error.*/\1/p' "$build/flow_ck_far_fails.txt" | head -n 1)
  if [ -n "$error" ] && awk -v error="$error" 'BEGIN { exit !(error >= 0.2) }'; then
    result flow_ck_phase_error ok
  else
    result flow_ck_phase_error "phase error '${error}' ns is below the budget's 0.2 ns or not printed"
  fi

  # At 50 MHz the same settings give a 4.8 ns limit, which both transfers meet
  sed 's/ 100 MHZ;/ 50 MHZ;/' "$here/ck_related.lpf" > "$build/ck_related_50.lpf"
  expect flow_ck_slow_clock 0 "limit 4.800 ns" $related --clocks "$build/ck_related_50.lpf" "${flow[@]}"

  expect flow_ck_missing 1 "related transfer u_hr_phy_c: no related-clock path" $related \
    --clocks "$here/ck_related.lpf" "${flow[@]}" --transfer u_hr_phy_c
  contains flow_ck_missing_row flow_ck_missing "^u_hr_phy_c .* NOT FOUND$"
else
  result "flow settings" "cannot read the path_check settings of pnr.sh: $(cat "$build/flow_settings.err")"
fi

# BRIDGE PINS IN THEIR I/O CELLS
# The fixture leaves RD#'s register in the fabric. The rules come from pnr.sh, so that a rule
# dropped there makes the first case fail.
io_expect() {
  local name=$1 code=$2 pattern=$3
  shift 3
  python3 "$root/pnr/io_figures.py" "$@" > "$build/$name.txt" 2>&1
  judge "$name" "$code" "$pattern" $?
}

pins="--routed $build/bridge_pins/routed.json --sdf $build/bridge_pins/routed.sdf --log $build/bridge_pins/nextpnr.log"
read -r -a pin_rules <<< "$(grep -o -- '--require-ioreg [^ ]*' "$root/pnr/pnr.sh" | tr '\n' ' ')"
read -r -a other_rules <<< "$(grep -o -- '--require-ioreg [^ ]*' "$root/pnr/pnr.sh" | grep -v usb_rd_n | tr '\n' ' ')"
io_expect io_rd_in_fabric 1 "register left in the fabric on usb_rd_n (out)$" $pins "${pin_rules[@]}"
io_expect io_others_in_cells 0 "PASS: 7 required ports" $pins "${other_rules[@]}"
contains io_budget_inputs io_others_in_cells "^  DATA in  *0.05..0.05 "
contains io_budget_outputs io_others_in_cells "^  WR#, RD#, OE#  *0.10..0.10 "
io_expect io_rule_unparsed 1 "not understood" $pins --require-ioreg usb_data=in,sideways
io_expect io_rule_no_port 1 "no port starts with usb_siwu" $pins --require-ioreg usb_siwu=out

# CROSSING TABLE
# A tree of one run holding a path report with one line per row of the hand-off's table
table_case() {
  local name=$1 code=$2 pattern=$3 paths=$4
  mkdir -p "$build/$name/mono/pnr-seed1"
  cp "$paths" "$build/$name/mono/pnr-seed1/paths.txt"
  python3 "$root/pnr/crossing_table.py" --build "$build/$name" --images mono --seeds 1 > "$build/$name.txt" 2>&1
  judge "$name" "$code" "$pattern" $?
}

table_case table_good 0 "^eng to hr, eng reset left and source start: 1.09 of 10.00 ns (mono seed 1)$" \
  "$here/crossing_paths.txt"
contains table_rx_b_own_row table_good "^rx_b to hr, lock state and activity: 1.81 of 10.00 ns (mono seed 1)$"
sed '/gen_rx_cross\[1\].u_activity_sync/s/ 1\.808 / 10.808 /' "$here/crossing_paths.txt" > "$build/table_over_bound.txt"
table_case table_over_bound 1 "^rx_b to hr, lock state and activity: 10.81 of 10.00 ns (mono seed 1, OVER BOUND)$" \
  "$build/table_over_bound.txt"
sed '/u_out_fifo.wr_gray_meta/s/ 1\.502 / 1.5O2 /' "$here/crossing_paths.txt" > "$build/table_unparsed.txt"
table_case table_unparsed 1 "unparsed line in the crossing table" "$build/table_unparsed.txt"
grep -v "u_time_sync" "$here/crossing_paths.txt" > "$build/table_row_missing.txt"
table_case table_row_missing 1 "^hr to eng, module time: no path in the reports$" "$build/table_row_missing.txt"
sed 's/u_core.u_time_sync.meta /u_core.u_time_copy.meta /' "$here/crossing_paths.txt" > "$build/table_unknown.txt"
table_case table_unknown 1 "u_time_copy.meta' matches 0 rows" "$build/table_unknown.txt"
sed '/^Reset paths/,$d' "$here/crossing_paths.txt" > "$build/table_no_reset.txt"
table_case table_no_reset 1 "no reset table" "$build/table_no_reset.txt"

# DRAIN TIME
# A short bridge output with one group-0 marker 300 us late half a millisecond after the burst
printf '# burst_end_ns: 1000000\n' > "$build/drain_case.txt"
printf '10000 00000009\n20000 04000013\n1500000 000004b0\n1600000 00000636\n1700000 04000690\n' > "$build/drain_bridge.txt"
drain_case() {
  local name=$1 code=$2 pattern=$3 bridge=$4 case=$5
  python3 "$root/scripts/drain_time.py" "$bridge" "$case" > "$build/$name.txt" 2>&1
  judge "$name" "$code" "$pattern" $?
}

drain_case drain_good 0 "^group 0: 3 markers, worst lag 0.30 ms, last marker over 200 us at 1.50 ms, 0.50 ms after the burst$" \
  "$build/drain_bridge.txt" "$build/drain_case.txt"
contains drain_healthy_group drain_good "^group 1: 2 markers, worst lag 0.02 ms, none over 200 us after the burst$"
sed '3s/ 000004b0/ 0000O4b0/' "$build/drain_bridge.txt" > "$build/drain_unparsed_in.txt"
drain_case drain_unparsed 1 "bridge output line 3 not understood" "$build/drain_unparsed_in.txt" "$build/drain_case.txt"
head -n 2 "$build/drain_bridge.txt" > "$build/drain_short_in.txt"
drain_case drain_short 1 "group 0 has no marker after the burst, the output ends at 0.01 ms" "$build/drain_short_in.txt" \
  "$build/drain_case.txt"
printf '10000 18000001\n' > "$build/drain_no_marker_in.txt"
drain_case drain_no_marker 1 "no OW_MARKER word" "$build/drain_no_marker_in.txt" "$build/drain_case.txt"
printf '# image: mono\n' > "$build/drain_case_plain.txt"
drain_case drain_no_burst_end 1 "no '# burst_end_ns' line" "$build/drain_bridge.txt" "$build/drain_case_plain.txt"
drain_case drain_missing 1 "cannot read the bridge output" "$build/no_bridge_out.txt" "$build/drain_case.txt"

# SITE REPORT
# A routed netlist reduced to the cells the report reads
site_netlist() {
  python3 - "$@" <<'PYTHON'
import json, sys
out, cells = sys.argv[1], {}
for entry in sys.argv[2:]:
    name, kind, bel = entry.split(",")
    cells[name] = {"type": kind, "attributes": {"NEXTPNR_BEL": bel} if bel else {}}
json.dump({"modules": {"top": {"attributes": {"top": "1"}, "cells": cells}}}, open(out, "w"))
PYTHON
}
site_case() {
  local name=$1 code=$2 pattern=$3
  shift 3
  site_netlist "$build/${name}_in.json" "$@"
  python3 "$root/pnr/site_report.py" "$build/${name}_in.json" > "$build/$name.txt" 2>&1
  judge "$name" "$code" "$pattern" $?
}

site_case site_good 0 "^| 46 | EBR | 2 | 50 | gen_channel\[0\].u_eng_fifo 1, u_merger 1 |$" \
  "u_core.u_engine0.g_lane[0].mem,DP16KD,X4/Y22/EBR0" "u_core.u_engine0.g_lane[0].mult,MULT18X18D,X4/Y10/MULT18_0" \
  "u_core.u_merger.fifo,DP16KD,X80/Y46/EBR1" "u_core.gen_channel[0].u_eng_fifo.mem,DP16KD,X44/Y46/EBR2"
contains site_engine_row site_good "^| 22 | EBR | 1 | 51 | u_engine0 1 |$"
site_case site_wrong_row 1 "outside the rows of its kind" "u_core.u_merger.fifo,DP16KD,X80/Y10/EBR1"
site_case site_unplaced 1 "u_core.u_merger.fifo is not placed" "u_core.u_merger.fifo,DP16KD,"
site_case site_empty 1 "no placed MULT18X18D or DP16KD cell" "u_core.u_merger.flop,TRELLIS_FF,X80/Y46/SLICEA"
site_case site_full 1 "row 82 holds 53 cells in 52 sites" $(for index in $(seq 53); do
  printf 'u_core.gen_channel[1].u_channel.mem%s,DP16KD,X%s/Y82/EBR0 ' "$index" "$index"; done)

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
