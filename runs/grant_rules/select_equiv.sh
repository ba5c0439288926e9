#!/bin/bash
# Proof that the slot bank's earliest-read choice of one commit equals that
# of another, over the whole bank, at the QUEUE_DEPTH of the package given.
# Run record Grant rules, Deeper write queues. Not part of the build or CI.
# Usage: select_equiv.sh GOLD_COMMIT GATE_COMMIT PACKAGE_COMMIT [OUT_DIR]
set -eu
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${4:-/tmp/select_equiv}"
mkdir -p "$out"
git -C "$root" show "$1:rtl/fxs_slot_bank.sv" | sed 's/^module fxs_slot_bank/module gold_bank/' > "$out/gold.sv"
git -C "$root" show "$2:rtl/fxs_slot_bank.sv" | sed 's/^module fxs_slot_bank/module gate_bank/' > "$out/gate.sv"
git -C "$root" show "$3:rtl/fxs_pkg.sv" > "$out/fxs_pkg.sv"
cat > "$out/eq.ys" <<YS
read_slang $out/fxs_pkg.sv $root/rtl/fxs_clock_gate.sv $root/rtl/fxs_sram_2p.sv $root/tb/models/fakeregfile_128x64.sv $root/tb/models/ICGx1_ASAP7_75t_R.sv $out/gold.sv $out/gate.sv --top gold_bank --top gate_bank
proc
opt_clean
memory
equiv_make gold_bank gate_bank eq
hierarchy -top eq
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS
yosys -q -l "$out/eq.log" "$out/eq.ys" > /dev/null && echo "PROVED: every compared signal is equal" || { grep -c "Unproven" "$out/eq.log" | sed 's/^/UNPROVEN cells: /'; exit 1; }
