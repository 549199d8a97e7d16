#!/usr/bin/env bash
set -uo pipefail
netlist=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
iodb=/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
lpf=$root/constraints/snn.lpf
mkdir -p "$out"

# BAD INPUTS AND THE FAULT EACH MUST RAISE
grep -v 'LOCATE COMP "usb_rxf_n"' "$lpf" > "$out/missing_locate.lpf"
sed 's/IOBUF PORT "hra_dq\[3\]" IO_TYPE=LVCMOS18/IOBUF PORT "hra_dq[3]" IO_TYPE=LVCMOS33/' "$lpf" > "$out/wrong_standard.lpf"
sed 's/LOCATE COMP "sen_b_clk" SITE "N21"/LOCATE COMP "sen_b_clk" SITE "M21"/' "$lpf" > "$out/wrong_clock_pin.lpf"
sed 's/LOCATE COMP "hrb_dq\[3\]" SITE "N23"/LOCATE COMP "hrb_dq[3]" SITE "P3"/' "$lpf" > "$out/hrb_in_bank_6.lpf"
sed 's/LOCATE COMP "hra_dq\[0\]" SITE "P4"/LOCATE COMP "hra_dq[0]" SITE "P3"/' "$lpf" > "$out/split_dqs_group.lpf"
sed '/IOBUF PORT "hrb_/s/IO_TYPE=LVCMOS18/IO_TYPE=LVCMOS25/' "$lpf" > "$out/bank_3_at_2v5.lpf"
sed -e 's/LOCATE COMP "hra_rwds" SITE "V4"/LOCATE COMP "hra_rwds" SITE "P4"/' \
    -e 's/LOCATE COMP "hra_dq\[0\]" SITE "P4"/LOCATE COMP "hra_dq[0]" SITE "V4"/' "$lpf" > "$out/rwds_off_dqs_pin.lpf"

declare -A expected=(
  [missing_locate]='usb_rxf_n: no LOCATE'
  [wrong_standard]='hra_dq\[3\]: LVCMOS33 needs 3.3 V but bank 6 is planned at 1.8 V'
  [wrong_clock_pin]='sen_b_clk: on M21'
  [hrb_in_bank_6]='hrb_dq\[3\]: P3 is in bank 6, expected \[3\]'
  [split_dqs_group]='hra_\*: pins in 2 DQS groups'
  [bank_3_at_2v5]='hrb_rwds: LVCMOS25 needs 2.5 V but bank 3 is planned at 1.8 V'
  [rwds_off_dqs_pin]='hra_rwds: P4 is not the DQS pin of its group'
)

status=0
for bad in missing_locate wrong_standard wrong_clock_pin hrb_in_bank_6 split_dqs_group bank_3_at_2v5 rwds_off_dqs_pin; do
  if python3 "$root/scripts/pin_check.py" --netlist "$netlist" --lpf "$out/$bad.lpf" --iodb "$iodb" > "$out/$bad.log" 2>&1; then
    echo "pin check accepted $bad.lpf"
    status=1
  elif ! grep -q "^pin check: ${expected[$bad]}" "$out/$bad.log"; then
    echo "pin check rejected $bad.lpf without the expected fault: $(grep -m1 'pin check:' "$out/$bad.log")"
    status=1
  else
    echo "pin check rejected $bad.lpf: $(grep -m1 "^pin check: ${expected[$bad]}" "$out/$bad.log")"
  fi
done
exit $status
