#!/usr/bin/env bash
set -euo pipefail
image=$1
seed=$2
out=$3
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$root/build/$image/synth/synth.json
[ -n "${NETLIST:-}" ] && netlist=$NETLIST
mkdir -p "$out"

# Timing-driven rip-up in the router. Without it, the worst paths of the sixteenth and
# seventeenth rounds spent up to 6.1 ns on single routes between neighbouring tiles.
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$netlist" \
  --lpf "$root/constraints/snn.lpf" \
  --pre-place "$root/pnr/floorplan.py" \
  --placer static \
  --router router2 \
  --tmg-ripup \
  --seed "$seed" \
  --report "$out/report.json" \
  --detailed-timing-report \
  --write "$out/routed.json" \
  --textcfg "$out/routed.config" \
  --sdf "$out/routed.sdf" \
  --log "$out/nextpnr.log" && status=0 || status=$?

ecppack --compress --input "$out/routed.config" --bit "$out/snn_$image.bit"
/usr/bin/python3 "$root/pnr/placement_png.py" "$out/routed.json" "$out/placement.png"
python3 "$root/pnr/timing_summary.py" --log "$out/nextpnr.log" --report "$out/report.json" > "$out/timing.txt" || status=1

# Each PHY's ck_en_90 flop is timed from its controller's ck_en flop on hr_clk, a quarter period
# later, less the PLL phase error. No vendor figure was found for that error, so the 0.2 ns
# assumed in the HyperRAM timing budget of Rates and buffers is used.
python3 "$root/pnr/path_check.py" --routed "$out/routed.json" --sdf "$out/routed.sdf" \
  --clocks "$root/constraints/snn.lpf" \
  --related hr_clk hr_clk90 90 \
  --phase-error 0.2 \
  --transfer u_hr_phy_a --transfer u_hr_phy_b \
  > "$out/paths.txt" || status=1

# Each bridge pin must have its first or last register in its own I/O cell
python3 "$root/pnr/io_figures.py" --routed "$out/routed.json" --sdf "$out/routed.sdf" --log "$out/nextpnr.log" \
  --require-ioreg usb_data=in,out,tristate --require-ioreg usb_be=out,tristate \
  --require-ioreg usb_wr_n=out --require-ioreg usb_rd_n=out --require-ioreg usb_oe_n=out \
  --require-ioreg usb_txe_n=in --require-ioreg usb_rxf_n=in \
  > "$out/io.txt" || status=1
exit $status
