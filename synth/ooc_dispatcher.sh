#!/bin/sh
set -e

build=${1:?build folder}
shift
seeds=${*:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$build"

for stereo in 0 1; do
  yosys -l "$build/dispatcher_synth_$stereo.log" -p "
    read_slang -G STEREO=$stereo $root/synth/primitives.sv $root/rtl/pkg/snn_pkg.sv $root/rtl/common/tile_mask.sv \
      $root/rtl/dispatch/dispatch_group.sv $root/rtl/dispatch/dispatcher.sv --top dispatcher;
    synth_ecp5 -nowidelut -top dispatcher -json $build/dispatcher_$stereo.json;
    tee -o $build/dispatcher_stat_$stereo.txt stat"

  for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
      --freq 100 --seed "$seed" --json "$build/dispatcher_$stereo.json" \
      --report "$build/dispatcher_report_${stereo}_$seed.json" \
      --log "$build/dispatcher_pnr_${stereo}_$seed.log" > /dev/null 2>&1 &
  done
  wait
done

# a run that did not finish counts as a miss
status=0
for stereo in 0 1; do
  for seed in $seeds; do
    log=$build/dispatcher_pnr_${stereo}_$seed.log
    result=$(grep "Max frequency for clock" "$log" 2>/dev/null | tail -1)
    echo "STEREO=$stereo seed $seed: ${result:-no timing result}"
    case "$result" in
      *PASS*) ;;
      *) status=1 ;;
    esac
  done
  grep -h "TRELLIS_COMB\|TRELLIS_FF" "$build/dispatcher_pnr_${stereo}_$(echo $seeds | cut -d' ' -f1).log" | head -2
done
exit $status
