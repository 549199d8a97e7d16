#!/usr/bin/env bash
set -euo pipefail
image=$1
out=$2
case $image in
  mono) stereo=0 ;;
  stereo) stereo=1 ;;
  *) echo "unknown image $image" >&2; exit 2 ;;
esac
mkdir -p "$out"
root=$(cd "$(dirname "$0")/.." && pwd)
sources=$(sed "s|^|$root/|" "$root/rtl/files.f" | tr '\n' ' ')

# Inputs unchanged since the last run: keep its netlist
digest=$( (cat "$0" "$root/synth/primitives.sv" "$root/rtl/files.f" $sources; yosys -V) | sha256sum | cut -d' ' -f1)
if [ -f "$out/synth.json" ] && [ "$(cat "$out/inputs.sha256" 2>/dev/null)" = "$digest" ]; then
  echo "synth $image: inputs unchanged, keeping $out/synth.json"
  exit 0
fi
rm -f "$out/inputs.sha256"

# Primitive declarations of the installed yosys, read where they lie
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -l "$out/synth.log" -p "
read_verilog -lib +/lattice/cells_io.vh
read_slang --keep-hierarchy --empty-blackboxes -G STEREO=$stereo --top snn_top $cells $root/synth/primitives.sv $sources
hierarchy -top snn_top
synth_ecp5 -nowidelut -noflatten -top snn_top
tee -q -o $out/utilization.txt stat
flatten
opt_clean
stat
write_json $out/synth.json
"
echo "$digest" > "$out/inputs.sha256"
