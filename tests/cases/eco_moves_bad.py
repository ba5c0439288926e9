#!/usr/bin/env python3
"""Writes a copy of a final DEF with a macro, a clock buffer, a pin, a supply strap, the die and many cells moved."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="source", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--cells", type=int, required=True, help="standard cells to shift by one site")
options = parser.parse_args()

SITE = 54                            # database units, one placement site
PLACE = re.compile(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")


def shifted(line, dx):
    return PLACE.sub(lambda m: "+ %s ( %d %s )" % (m.group(1), int(m.group(2)) + dx, m.group(3)), line, count=1)


section = None
macro_done = False
clock_done = False
pin_done = False
strap_done = False
cells_done = 0
with open(options.source) as source, open(options.out, "w") as out:
    for line in source:
        stripped = line.strip()
        if stripped.startswith("DIEAREA"):
            numbers = re.findall(r"-?\d+", stripped)
            line = "DIEAREA ( %s %s ) ( %d %s ) ;\n" % (numbers[0], numbers[1], int(numbers[2]) + 2 * SITE, numbers[3])
        elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
            section = stripped.split()[0]
        elif stripped.startswith("END "):
            section = None
        elif section == "COMPONENTS" and stripped.startswith("- "):
            name, master = stripped.split()[1:3]
            if master.startswith("fakeregfile") and not macro_done:
                line = shifted(line, 10 * SITE)
                macro_done = True
            elif name.startswith("clkbuf_macro_") and not clock_done:
                line = shifted(line, SITE)
                clock_done = True
            elif re.search(r"_ASAP7_75t_", master) and not re.match(r"(FILLER|DECAP|TAPCELL)", master) \
                    and not name.startswith("clk") and cells_done < options.cells:
                line = shifted(line, SITE)
                cells_done += 1
        elif section == "PINS" and PLACE.search(stripped) and not pin_done:
            line = shifted(line, 4 * SITE)
            pin_done = True
        elif section == "SPECIALNETS" and "SHAPE STRIPE (" in stripped and not strap_done:
            line = re.sub(r"STRIPE \( (-?\d+)", lambda m: "STRIPE ( %d" % (int(m.group(1)) + SITE), line, count=1)
            strap_done = True
        out.write(line)

if not (macro_done and clock_done and pin_done and strap_done and cells_done == options.cells):
    raise SystemExit("bad DEF incomplete: macro %s, clock buffer %s, pin %s, strap %s, cells %d" % (
        macro_done, clock_done, pin_done, strap_done, cells_done))
print("BAD CASE: a macro, clkbuf_macro_*, a pin, a supply strap, the die and %d cells moved" % cells_done)
