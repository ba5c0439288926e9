#!/bin/sh
# Proves the two forms of the candidate picks equal, and that a bad form is caught.
set -u
cd "$(dirname "$0")"

prove() {
  yosys -q -l "$2" -p "read_slang pick_turn_pkg.sv pick_gold.sv $1 --top pick_gold --top pick_gate; proc;
    miter -equiv -flatten -make_outputs pick_gold pick_gate miter; hierarchy -top miter;
    sat -verify -prove trigger 0 miter" > /dev/null 2>&1
}

out=${1:-/tmp/pick_proof}
mkdir -p "$out"

if prove pick_gate.sv "$out/gate.log" && grep -q "SUCCESS" "$out/gate.log"; then
  echo "pick forms equal"
else
  echo "pick forms not proved equal (see $out/gate.log)"
  exit 1
fi

if prove pick_bad.sv "$out/bad.log"; then
  echo "bad form not caught"
  exit 1
elif grep -q "model found: FAIL" "$out/bad.log"; then
  echo "bad form caught"
else
  echo "bad form check did not run (see $out/bad.log)"
  exit 1
fi
