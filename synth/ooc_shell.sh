#!/usr/bin/env bash
# Out-of-context synthesis, placement and timing of link_rx and channel_path.
# Usage: ooc_shell.sh BUILD_DIR
set -euo pipefail

[ $# -eq 1 ] || { echo "usage: $0 BUILD_DIR" >&2; exit 2; }
build=$(mkdir -p "$1" && cd "$1" && pwd)
rtl=$(cd "$(dirname "$0")/../rtl" && pwd)
status=0

# LINK RECEIVER
yosys -q -l "$build/link_rx.synth.log" -p "read_slang $rtl/pkg/snn_pkg.sv $rtl/common/*.sv $rtl/shell/link_rx.sv --top link_rx; synth_ecp5 -nowidelut -top link_rx -json $build/link_rx.json; tee -o $build/link_rx.stat.txt stat" || status=1

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed 1 --freq 100 \
  --json "$build/link_rx.json" --report "$build/link_rx.report.json" -l "$build/link_rx.pnr.log" \
  > /dev/null 2>&1 || status=1

# CHANNEL PATH
yosys -q -l "$build/channel_path.synth.log" -p "read_slang $rtl/pkg/snn_pkg.sv $rtl/common/sync_fifo.sv $rtl/shell/spill_ring.sv $rtl/shell/channel_path.sv --top channel_path; synth_ecp5 -nowidelut -top channel_path -json $build/channel_path.json; tee -o $build/channel_path.stat.txt stat" || status=1

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed 1 --freq 100 \
  --json "$build/channel_path.json" --report "$build/channel_path.report.json" -l "$build/channel_path.pnr.log" \
  > /dev/null 2>&1 || status=1

# SUMMARY
# The link receiver is held to its own clock. channel_path runs on hr_clk and is held to a
# third above it out of context, because the in-place routes between units cost the rest.
for entry in link_rx:100 channel_path:133; do
  block=${entry%%:*}
  goal=${entry##*:}
  [ -f "$build/$block.stat.txt" ] && grep -E "^\s+[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD)$" "$build/$block.stat.txt" | tail -4 | sed "s/^/$block: /"
  fmax=$(grep -s "Max frequency for clock" "$build/$block.pnr.log" | tail -1 | sed 's/.*: \([0-9.]*\) MHz.*/\1/')
  if [ -z "$fmax" ]; then
    echo "$block: no timing result"
    status=1
  else
    echo "$block: $fmax MHz against 100 MHz (goal 133 MHz)"
    awk -v f="$fmax" -v g="$goal" 'BEGIN { exit !(f >= g) }' || status=1
  fi
done

exit $status
