#!/usr/bin/env bash
set -euo pipefail
out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$(dirname "$out")"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
sources=$(sed "s|^|$root/|" "$root/rtl/files.f" | tr '\n' ' ')

# Only the pin level is elaborated; the blocks behind it are black boxes
yosys -q -l "$out.log" -p "
read_verilog -lib +/lattice/cells_io.vh
read_slang --empty-blackboxes --top snn_top \
  --blackboxed-module snn_core --blackboxed-module clock_gen \
  --blackboxed-module link_rx_phy --blackboxed-module hyperram_phy \
  $cells $root/synth/primitives.sv $sources
hierarchy -top snn_top
write_json $out
"
