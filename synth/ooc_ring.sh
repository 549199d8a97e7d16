#!/usr/bin/env bash
set -euo pipefail

[ $# -eq 1 ] || { echo "usage: $0 BUILD_DIR" >&2; exit 2; }
build=$(mkdir -p "$1" && cd "$1" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../rtl" && pwd)
status=0

# CONTROLLER AND RING
# Mapped with the hierarchy kept and flattened afterwards, as synth.sh does, so that the logic on
# either side of the ports is cut as it is in the full image.
yosys -q -l "$build/ooc_ring.synth.log" -p "read_slang --keep-hierarchy $rtl/shell/spill_ring.sv $rtl/shell/hyperram_ctrl.sv $here/ooc_ring_top.sv --top ooc_ring_top; synth_ecp5 -nowidelut -noflatten -top ooc_ring_top; flatten; opt_clean; tee -o $build/ooc_ring.stat.txt stat; write_json $build/ooc_ring.json"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed 1 --freq 100 \
  --json "$build/ooc_ring.json" --report "$build/ooc_ring.report.json" -l "$build/ooc_ring.pnr.log" \
  > /dev/null 2>&1 || status=1

# SUMMARY
# The pair runs on hr_clk and is held to a third above it, because the routes between the
# controller and the ring in place cost the rest.
grep -E "^\s+[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD)$" "$build/ooc_ring.stat.txt" | sed "s/^/ooc_ring: /"
fmax=$(grep -s "Max frequency for clock" "$build/ooc_ring.pnr.log" | tail -1 | sed 's/.*: \([0-9.]*\) MHz.*/\1/')
if [ -z "$fmax" ]; then
  echo "ooc_ring: no timing result"
  exit 1
fi
echo "ooc_ring: $fmax MHz against 100 MHz (goal 133 MHz)"
path=$(sed -n "/Critical path report for clock/,/ns routing/p" "$build/ooc_ring.pnr.log")
start=$(echo "$path" | grep -m1 "clk-to-q" | awk '{print $NF}')
end=$(echo "$path" | grep "setup" | tail -1 | awk '{print $NF}')
total=$(echo "$path" | grep "setup" | tail -1 | awk '{print $4}')
echo "ooc_ring: worst path $total ns, $start to $end"
awk -v f="$fmax" 'BEGIN { exit !(f >= 133) }' || status=1

exit $status
