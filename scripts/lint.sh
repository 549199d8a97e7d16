#!/usr/bin/env bash
set -euo pipefail
image=$1
case $image in
  mono) stereo=0 ;;
  stereo) stereo=1 ;;
  *) echo "unknown image $image" >&2; exit 2 ;;
esac
root=$(cd "$(dirname "$0")/.." && pwd)
sources=$(sed "s|^|$root/|" "$root/rtl/files.f")

verilator --lint-only -Wall --timing -GSTEREO=$stereo --top-module snn_top \
  "$root/scripts/lint.vlt" "$root/tb/models/ecp5_sim.sv" $sources
echo "lint $image: clean"
