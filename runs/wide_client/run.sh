#!/bin/bash
# Runs the bench's wide_client phase on the tree of commit BASE with each
# named patch of this folder applied, and on that tree unchanged (named
# "none"), each in a copy under build/wide_client/BASE/NAME. A name A+B applies
# A.diff, then B.diff. Usage:
#   [BASE=commit] bash runs/wide_client/run.sh [NAME ...]
# BASE is f585fd5 by default, the RTL before the chained class; the run
# record says which patches apply to which commit. With no NAME, every
# patch that applies to f585fd5 alone is run, and none.
# Seeds 1 and 2, or SEEDS=first-last; the bench is built at -O0 so that a
# build takes minutes. The bench is that of BASE: a run record that gives
# figures of later checks of the phase names the commit of its bench.
# Prints one line a run: name, seed, Gb/s, Idle blocks inserted, error
# blocks, and the 20-slot client's grants with a beat.
set -u
root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"
base=${BASE:-f585fd5}
names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  names=(none)
  for f in runs/wide_client/*.diff; do
    name=$(basename "$f" .diff)
    t=$(mktemp -d)
    git archive "$base" rtl tb | tar -x -C "$t"
    if patch -s --dry-run -p1 -d "$t" < "$f" > /dev/null 2>&1; then
      names+=("$name")
    fi
    rm -rf "$t"
  done
fi
jobs=${JOBS:-4}
for name in "${names[@]}"; do
  (
    dir=build/wide_client/$base/$name
    rm -rf "$dir" && mkdir -p "$dir"
    git archive "$base" rtl tb model design.json | tar -x -C "$dir"
    if [ "$name" != none ]; then
      IFS=+ read -r -a parts <<< "$name"
      for part in "${parts[@]}"; do
        patch -s -p1 -d "$dir" < "runs/wide_client/$part.diff" || { echo "$name: $part.diff does not apply to $base"; exit 1; }
      done
    fi
    sed -i 's/"OPT_FAST=-O1", "OPT_GLOBAL=-O1"/"OPT_FAST=-O0", "OPT_GLOBAL=-O0"/' "$dir/tb/sweep.py"
    (cd "$dir" && python3 tb/sweep.py --jobs "$jobs" --tests wide_client --seeds "${SEEDS:-1-2}" --timeout 1200 \
       --build build/bench --out build/sw > build.log 2>&1)
    first=${SEEDS:-1-2}; last=${first#*-}; first=${first%-*}
    for seed in $(seq "$first" "$last"); do
      log=$dir/build/sw/runs/wide_client_seed$seed.log
      if [ ! -f "$log" ]; then echo "$name seed $seed: no log"; continue; fi
      python3 - "$name" "$seed" "$log" <<'PY'
import re, sys
name, seed, log = sys.argv[1:]
text = open(log, errors="replace").read()
window = re.search(r"^wide client: \d+ cycles, \d+ slot positions, (\d+) client blocks, (\d+) Idle blocks inserted, (\d+) error blocks", text, re.M)
gbps = re.search(r"^FIGURE wide_client_gbps ([\d.]+)", text, re.M)
wide = re.search(r"^client \d+ \(20 slots\): (\d+) grants with a beat, (\d+) blocks accepted for (\d+) positions", text, re.M)
if not (window and gbps and wide):
    print(f"{name} seed {seed}: figures missing from {log}")
    sys.exit(0)
print(f"{name} seed {seed}: {gbps.group(1)} Gb/s, {window.group(2)} inserted, {window.group(3)} error blocks, "
      f"20-slot client {wide.group(1)} grants with a beat, {wide.group(2)} of {wide.group(3)} blocks")
PY
    done
  ) &
  while [ "$(jobs -r | wc -l)" -ge "${PARALLEL:-3}" ]; do sleep 5; done
done
wait
