#!/bin/sh
set -eu

build=${1:?build folder}
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
mkdir -p "$build"

# SYNTHESIS
yosys -q -l "$build/merger_mono_synth.log" -p "
  read_slang -G STEREO=0 --empty-blackboxes --top output_merger $root/synth/primitives.sv $rtl/pkg/snn_pkg.sv $rtl/common/tile_mask.sv $rtl/output/fire_fifo.sv $rtl/output/output_merger.sv;
  synth_ecp5 -nowidelut -top output_merger -json $build/merger_mono.json;
  tee -q -o $build/merger_mono_stat.txt stat"

yosys -q -l "$build/merger_stereo_synth.log" -p "
  read_slang -G STEREO=1 --empty-blackboxes --top output_merger $root/synth/primitives.sv $rtl/pkg/snn_pkg.sv $rtl/common/tile_mask.sv $rtl/output/fire_fifo.sv $rtl/output/output_merger.sv;
  synth_ecp5 -nowidelut -top output_merger -json $build/merger_stereo.json;
  tee -q -o $build/merger_stereo_stat.txt stat"

# Out of context the pins have no I/O cells, so the bridge's pin registers stay in the fabric.
yosys -q -l "$build/bridge_synth.log" -p "
  read_slang --top usb_bridge $rtl/pkg/snn_pkg.sv $rtl/output/usb_bridge.sv;
  synth_ecp5 -nowidelut -top usb_bridge;
  setattr -unset syn_useioff;
  write_json $build/bridge.json;
  tee -q -o $build/bridge_stat.txt stat"

yosys -q -l "$build/master_synth.log" -p "
  read_slang --top reg_master $rtl/pkg/snn_pkg.sv $rtl/common/reg_cdc.sv $rtl/output/reg_master.sv;
  synth_ecp5 -nowidelut -top reg_master -json $build/master.json;
  tee -q -o $build/master_stat.txt stat"

yosys -q -l "$build/regs_synth.log" -p "
  read_verilog -lib +/ecp5/cells_bb.v;
  read_slang --top usb_regs $rtl/pkg/snn_pkg.sv $rtl/output/usb_regs.sv;
  synth_ecp5 -nowidelut -top usb_regs -json $build/regs.json;
  tee -q -o $build/regs_stat.txt stat"

# PLACE AND ROUTE
# Targets carry margin over the running clocks: the merger (eng_clk, 75 MHz) closes at 100 MHz and the
# bridge side (usb_clk, 100 MHz) at 133 MHz.
pnr() {
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed 1 \
    --freq "$2" --json "$build/$1.json" --report "$build/$1_report.json" --log "$build/$1_pnr.log" \
    > /dev/null 2>&1 || echo "$1" >> "$build/failed.txt"
}

# Two runs at a time, because the machine is shared.
rm -f "$build/failed.txt" "$build"/*_report.json
pnr merger_mono 100 &
pnr merger_stereo 100 &
wait
pnr bridge 133 &
pnr master 133 &
wait
pnr regs 133

# RESULTS
# Logic cells (LUT4 and carry halves) of the merger, bridge and register bus against the 3,000 LUT estimate.
python3 - "$build" <<'REPORT'
import json, sys
build = sys.argv[1]
cells = {}
for block in ('merger_mono', 'merger_stereo', 'bridge', 'master', 'regs'):
    try:
        report = json.load(open(f'{build}/{block}_report.json'))
    except OSError:
        print(f"{block:14s} no report, see {build}/{block}_pnr.log")
        cells[block] = 0
        continue
    use = report['utilization']
    cells[block] = use['TRELLIS_COMB']['used']
    for clock, fmax in sorted(report['fmax'].items()):
        print(f"{block:14s} {clock:9s} {fmax['achieved']:7.1f} MHz (target {fmax['constraint']} MHz)")
    print(f"{block:14s} comb {use['TRELLIS_COMB']['used']}, ff {use['TRELLIS_FF']['used']}, "
          f"ebr {use['DP16KD']['used']}, mult {use['MULT18X18D']['used']}")
bus = cells['bridge'] + cells['master'] + cells['regs']
for image in ('mono', 'stereo'):
    print(f"{image} image: {cells['merger_' + image] + bus} logic cells against 3000")
REPORT

if [ -f "$build/failed.txt" ]; then
  echo "FAILED: $(tr '\n' ' ' < "$build/failed.txt")"
  exit 1
fi
echo "all blocks meet their target"
