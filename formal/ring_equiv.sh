#!/usr/bin/env bash
set -euo pipefail

[ $# -ge 1 ] || { echo "usage: $0 BUILD_DIR [GOLD_COMMIT]" >&2; exit 2; }
build=$(mkdir -p "$1" && cd "$1" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
gold_commit=${2:-d657e83}
gate=${GATE_RTL:-$root/rtl/shell/spill_ring.sv}

# DESIGNS
# The gold ring is the one of commit d657e83, from before hr_req_ready was split. A change that
# is meant to alter the ring's behaviour must move the default on.
git -C "$root" show "$gold_commit:rtl/shell/spill_ring.sv" | sed 's/^module spill_ring\b/module ring_gold/' > "$build/ring_gold.sv"
sed 's/^module spill_ring\b/module ring_gate/' "$gate" > "$build/ring_gate.sv"
grep -q "^module ring_gold" "$build/ring_gold.sv"
grep -q "^module ring_gate" "$build/ring_gate.sv"

# PROOF
# Both forms keep the same registers under the same names, so every register and output is
# matched. The memories are mapped to flops so that their words are matched by name as well.
TMPDIR=/tmp yosys -l "$build/ring_equiv.log" -q -p "
read_slang $build/ring_gold.sv --top ring_gold
read_slang $build/ring_gate.sv --top ring_gate
proc
memory -nomap
memory_map
opt_clean
async2sync
equiv_make ring_gold ring_gate ring_equiv
hierarchy -top ring_equiv
equiv_simple -seq 2
equiv_induct -seq 2
tee -o $build/ring_equiv.status.txt equiv_status
equiv_status -assert
"
grep -E "Found [0-9]+ \\\$equiv cells|Of those cells [0-9]+ are proven" "$build/ring_equiv.status.txt"
echo "ring_equiv: spill_ring equal to $gold_commit"
