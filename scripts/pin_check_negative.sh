#!/usr/bin/env bash
set -uo pipefail
netlist=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
iodb=/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
mkdir -p "$out"

grep -v 'LOCATE COMP "usb_rxf_n"' "$root/constraints/snn.lpf" > "$out/missing_locate.lpf"
sed 's/IOBUF PORT "hra_dq\[3\]" IO_TYPE=LVCMOS18/IOBUF PORT "hra_dq[3]" IO_TYPE=LVCMOS33/' "$root/constraints/snn.lpf" > "$out/wrong_standard.lpf"
sed 's/LOCATE COMP "sen_b_clk" SITE "N21"/LOCATE COMP "sen_b_clk" SITE "M21"/' "$root/constraints/snn.lpf" > "$out/wrong_clock_pin.lpf"

status=0
for bad in missing_locate wrong_standard wrong_clock_pin; do
  if python3 "$root/scripts/pin_check.py" --netlist "$netlist" --lpf "$out/$bad.lpf" --iodb "$iodb" > "$out/$bad.log" 2>&1; then
    echo "pin check accepted $bad.lpf"
    status=1
  else
    echo "pin check rejected $bad.lpf: $(grep -m1 'pin check:' "$out/$bad.log")"
  fi
done
exit $status
