#!/bin/bash
set -u
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
out=build/grant-ledger
mkdir -p "$out"
# LEDGER_TEST and LEDGER_SEED pick the run; LEDGER_WINDOW names the window
# figures of a phase other than the workload's (wide_window for wide_client).
test="${LEDGER_TEST:-workload}"
seed="${LEDGER_SEED:-1}"

# BENCH WITH THE LEDGER
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
mapfile -t bench < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -j "${JOBS:-4}" --Mdir "$out/obj" --top-module olbia_fxs_tb -o bench \
  -Irtl -Itb -Imodel tb/models/*.sv "${rtl[@]}" "${bench[@]}" tb/fxs_grant_ledger.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "FAIL: the ledger bench does not build"; exit 1; }

# RUN AND LEDGER
# The run itself may fail its own checks; the ledger is read either way.
log="$out/$test.$seed.log"
"$out/obj/bench" +verilator+seed+$seed +test=$test +seed=$seed +period_ns=1 +grant_ledger > "$log" 2>&1
grep -E "^BENCH (PASS|FAIL)" "$log" | head -1
python3 tb/grant_ledger.py "$log" ${LEDGER_FOCUS:+--focus $LEDGER_FOCUS} ${LEDGER_WINDOW:+--window $LEDGER_WINDOW} --waits | tee "$out/$test.$seed.ledger"
exit "${PIPESTATUS[0]}"
