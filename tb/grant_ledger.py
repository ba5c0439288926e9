#!/usr/bin/env python3
import argparse
import collections
import re
import sys

KINDS = ["urgent", "urgent", "owner", "owner", "token", "token"]


def bits(text, width):
    value = int(text, 16)
    return [(value >> i) & 1 for i in range(width)]


def main():
    parser = argparse.ArgumentParser(description="Bus ledger of a bench run with +grant_ledger")
    parser.add_argument("log")
    parser.add_argument("--focus", type=int, action="append", default=[],
                        help="client whose missed cycles are listed")
    parser.add_argument("--window", default="window",
                        help="name of the run's window figures, NAME_start_ns and NAME_end_ns")
    parser.add_argument("--waits", action="store_true",
                        help="cycles from the start of each urgent stretch to its grant, per client")
    args = parser.parse_args()

    rows = {}
    start = end = None
    slots = {}
    for line in open(args.log, errors="replace"):
        if line.startswith("GL "):
            f = line.split()
            rows[int(f[1])] = f[2:]
        elif line.startswith("FIGURE %s_start_ns " % args.window):
            start = float(line.split()[2])
        elif line.startswith("FIGURE %s_end_ns " % args.window):
            end = float(line.split()[2])
        else:
            m = re.match(r"client (\d+) \((\d+) slots?\): (?:\d+ grants with a beat, )?(\d+) blocks accepted for (\d+) positions", line)
            if m:
                slots[int(m.group(1))] = (int(m.group(2)), int(m.group(4)), int(m.group(3)))
    if not rows or start is None or end is None:
        sys.exit("grant_ledger: no ledger lines or no window in %s" % args.log)

    # The ledger prints at each rising edge. Times are in the simulator's
    # unit, and the bench's period is 1 ns.
    times = sorted(rows)
    scale = min(b - a for a, b in zip(times[-100:], times[-99:]))
    nc = len(rows[times[0]][2]) * 4

    def row(cycle):
        return rows.get(cycle * scale)

    first, last = int(start), int(end)
    kinds = collections.Counter()
    blocks = collections.Counter()
    hold_active = 0
    per = collections.defaultdict(collections.Counter)
    missed = {c: collections.Counter() for c in args.focus}
    for n in range(first, last):
        f = row(n)
        if f is None:
            sys.exit("grant_ledger: cycle %d has no ledger line" % n)
        granted = int(f[0], 16)
        holding = f[1] == "1"
        ready_next = bits(f[2], nc)
        held = bits(f[3], nc)
        may = bits(f[8], 6)
        fit = bits(f[9], 6)
        eligible = bits(f[10], nc)
        urgent_now = bits(f[11], nc)
        low_fill = bits(f[12], nc)
        heavy = bits(f[13], nc)
        has_token = bits(f[14], nc)
        by_fill = bits(f[15], nc)
        lost = bits(f[16], nc)
        later = row(n + 3)
        size = int(later[19], 16) if later and later[18] == "1" else 0
        ready = [c for c in range(nc) if eligible[c] and (urgent_now[c] or (has_token[c] and not by_fill[c]))]
        held_client = held.index(1) if holding and 1 in held else None
        who = ready_next.index(1) if 1 in ready_next else None
        if holding:
            hold_active += 1
            per[held_client]["holds"] += 1
        for c in range(nc):
            per[c]["lost"] += lost[c]
        if granted:
            x = granted.bit_length() - 1
            kind = KINDS[x]
            if kind == "urgent":
                kind = "urgent, fill 2 or less" if low_fill[who] else "urgent, heavy" if heavy[who] else \
                    "urgent, fill 3"
                per[who]["urgent"] += 1
                per[who]["urgent blocks"] += size
                per[who]["urgent short"] += size < 8
            else:
                kind = "token (%s)" % kind
                per[who]["token"] += 1
                per[who]["token blocks"] += size
                per[who]["token short"] += size < 8
        elif holding:
            kind = "hold, no grant"
        elif any(may):
            kind = "idle, candidate did not fit"
        elif ready:
            kind = "idle, ready client not a candidate"
        else:
            kind = "idle, no client ready"
        kinds[kind] += 1
        blocks[kind] += size if granted else 0
        for c in args.focus:
            if c in ready and who != c:
                if granted:
                    why = "granted to another client, " + kind
                elif holding and held_client != c:
                    why = "hold for another client"
                else:
                    why = kind
                missed[c][why] += 1

    if args.waits:
        waits = collections.defaultdict(collections.Counter)
        begun = {}
        for n in range(first, last):
            f = row(n)
            urgent_now = bits(f[11], nc)
            ready_next = bits(f[2], nc)
            for c in range(nc):
                if urgent_now[c] and c not in begun:
                    begun[c] = n
                if ready_next[c] and c in begun:
                    waits[c][n - begun.pop(c)] += 1
                elif not urgent_now[c] and c in begun and n - begun[c] > 1:
                    begun.pop(c)
        print("urgent stretch to grant, cycles: count")
        for c in sorted(waits):
            items = sorted(waits[c].items())
            print("  client %d: %s" % (c, ", ".join("%d: %d" % kv for kv in items)))

    span = last - first
    print("window: cycles %d to %d (%d), hold in effect in %d cycles" % (first, last, span, hold_active))
    print("%-40s %7s %7s %8s %10s" % ("use of the bus cycle", "cycles", "share", "blocks", "beat size"))
    for kind in sorted(kinds, key=lambda k: -kinds[k]):
        mean = blocks[kind] / kinds[kind]
        print("%-40s %7d %6.1f%% %8d %10.2f" % (kind, kinds[kind], 100.0 * kinds[kind] / span, blocks[kind], mean))
    print("%-7s %5s %6s %7s %7s %9s %7s %9s %9s %6s %6s" % (
        "client", "slots", "need", "taken", "token", "(blocks)", "urgent", "(blocks)", "(short)", "holds", "lost"))
    for c in sorted(slots):
        p = per[c]
        n, need, taken = slots[c]
        print("%-7d %5d %6d %7d %7d %9d %7d %9d %9d %6d %6d" % (
            c, n, need, taken, p["token"], p["token blocks"], p["urgent"], p["urgent blocks"], p["urgent short"],
            p["holds"], p["lost"]))
    for c in args.focus:
        print("cycles in which client %d could use a grant and was not granted:" % c)
        for why in sorted(missed[c], key=lambda k: -missed[c][k]):
            print("  %-55s %6d" % (why, missed[c][why]))


if __name__ == "__main__":
    main()
