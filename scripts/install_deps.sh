#!/usr/bin/env bash
set -euo pipefail

# Debian packages
packages="python3-docutils python3-pil"
missing=""
for package in $packages; do
  dpkg -s "$package" >/dev/null 2>&1 || missing="$missing $package"
done
if [ -n "$missing" ]; then
  export DEBIAN_FRONTEND=noninteractive
  apt-get update -qq
  apt-get install -y -qq $missing
fi

# Tools of the machine image
status=0
for tool in yosys nextpnr-ecp5 ecppack verilator iverilog vvp g++ make python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool" >&2
    status=1
  fi
done
yosys -p "help read_slang" >/dev/null 2>&1 || { echo "yosys has no read_slang" >&2; status=1; }
[ -f /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json ] || { echo "missing Trellis database" >&2; status=1; }
exit $status
