#!/usr/bin/env python3
"""Functional patch of the second revision's netlist against the base's."""
import argparse
import glob
import gzip
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
CLOCK_PINS = {"CLK", "wclk", "rclk"}
# A functional match is taken only for nets that switch in at least this
# share of the patterns either way, so that a nearly constant net never
# stands in for another.
BALANCE = 1.0 / 64
# Candidates tried for one revision net, and the time the solver may spend on
# one of them. A match that is not proven within it is refused.
CANDIDATES = 4
PROOF_SECONDS = 60
# Master given to an assign of the layout's netlist, which the model treats
# as a buffer.
ALIAS = "assign"


# LIBRARY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            depth = 0
            cell = None
            pin = None
            for line in text:
                found = re.match(r'\s*(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found and found.group(1) == "cell" and depth == 1:
                    cell = cells.setdefault(found.group(2), {"outputs": {}, "inputs": set(), "sequential": False})
                elif found and cell is not None and depth == 2:
                    pin = found.group(2)
                elif cell is not None:
                    if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                        cell["sequential"] = True
                    direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
                    if direction and pin is not None and depth == 3:
                        if direction.group(1) == "output":
                            cell["outputs"].setdefault(pin, None)
                        else:
                            cell["inputs"].add(pin)
                    function = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if function and pin is not None and depth == 3:
                        cell["outputs"][pin] = function.group(1)
                depth += line.count("{") - line.count("}")
                if depth < 3:
                    pin = None
                if depth < 2:
                    cell = None
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, text, "eval")


# NETLIST
def odb_name(token):
    # Escaped names keep their brackets as part of the name, which the
    # database writes with a backslash; plain ones are bits of a bus.
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def tokens(text):
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace():
            position += 1
        elif char == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            yield text[position:end]
            position = end
        elif char in "(){},;.":
            yield char
            position += 1
        else:
            found = re.match(r"[A-Za-z0-9_$']+(\[\d+(:\d+)?\])?", text[position:])
            if not found:
                raise ValueError("cannot read %r" % text[position:position + 40])
            yield found.group(0)
            position += len(found.group(0))


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.read(path, library)

    def read(self, path, library):
        with open(path) as text:
            body = text.read()
        body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
        module = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*?)\bendmodule", body, re.S)
        if not module:
            sys.exit("no module in %s" % path)
        for statement in module.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if declaration:
                kind, _, high, low, name = declaration.groups()
                if kind == "wire":
                    continue
                if high is None:
                    bits = [name]
                else:
                    step = 1 if int(high) >= int(low) else -1
                    bits = ["%s[%d]" % (name, index) for index in range(int(high), int(low) - step, -step)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
                continue
            alias = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if alias:
                target, source = (odb_name(word) for word in alias.groups())
                self.cells["%s %s" % (ALIAS, target)] = (ALIAS, [("A", source), ("Y", target)])
                continue
            words = list(tokens(statement))
            master, instance = words[0], words[1]
            # Taps, fill and decaps of a layout have no pins.
            if master not in library and words[2:] == ["(", ")"]:
                continue
            if words[2] != "(" or master not in library:
                sys.exit("%s: cannot read the statement %r" % (path, statement[:80]))
            self.cells[odb_name(instance)] = (master, self.connections(words[3:], master, library))

    def connections(self, words, master, library):
        pins = []
        index = 0
        while index < len(words):
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            assert words[index + 2] == "("
            index += 3
            nets = []
            while words[index] != ")":
                if words[index] not in "{},":
                    nets.append(odb_name(words[index]))
                index += 1
            index += 1
            if len(nets) == 1:
                pins.append((pin, nets[0]))
            elif nets:
                for offset, net in enumerate(nets):
                    pins.append(("%s[%d]" % (pin, len(nets) - 1 - offset), net))
        return pins


# MODEL
def register_base(name):
    cut = name.find("$")
    return name if cut < 0 else name[:cut]


def pin_base(pin):
    return pin.split("[")[0]


class Model:
    """Cut points, drivers and values of one netlist."""

    def __init__(self, netlist, library, macros):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.kind = {}
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in netlist.cells.items():
            cell = library[master]
            if master in macros or cell["sequential"]:
                self.kind[name] = "state"
            elif master.startswith("TIEHI") or master.startswith("TIELO"):
                self.kind[name] = "tie"
            elif master.startswith("BUF") or master == ALIAS:
                self.kind[name] = "buffer"
            else:
                self.kind[name] = "logic"
            outputs = set(cell["outputs"])
            for pin, net in pins:
                if pin_base(pin) in outputs:
                    if net in self.driver:
                        sys.exit("%s: net %s has two drivers" % (netlist.path, net))
                    self.driver[net] = (name, pin)
        self.values = {}

    def key(self, net):
        """Name of the cut point behind a net, shared by both netlists."""
        source, pin = self.driver.get(net, ("undriven", net))
        if source == "port":
            return "port " + pin
        if source == "undriven":
            return "undriven " + net
        if self.kind[source] == "state":
            return "state %s %s" % (register_base(source), pin)
        return None

    def root(self, net):
        seen = 0
        while True:
            source, pin = self.driver.get(net, ("undriven", net))
            if source in ("port", "undriven") or self.kind[source] != "buffer":
                return net
            net = dict(self.netlist.cells[source][1])["A"]
            seen += 1
            if seen > 1000:
                sys.exit("buffer loop at %s" % net)

    def value(self, net, cut_value):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.key(current)
            if key is not None:
                self.values[current] = cut_value(key)
                stack.pop()
                continue
            source, pin = self.driver[current]
            master, pins = self.netlist.cells[source]
            if self.kind[source] == "tie":
                self.values[current] = MASK if master.startswith("TIEHI") else 0
                stack.pop()
                continue
            inputs = [(p, n) for p, n in pins if p in self.library[master]["inputs"]]
            missing = [n for _, n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.library[master]["outputs"][pin]
            if function is None:
                sys.exit("%s has no function on %s" % (master, pin))
            scope = {p: self.values[n] for p, n in inputs}
            self.values[current] = eval(compile_function(function), {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def structure(self, net, memo):
        """A structural signature: equal signatures mean equal functions of the cut points."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.key(current)
            if key is not None:
                memo[current] = hash(key)
                stack.pop()
                continue
            source, pin = self.driver[current]
            master, pins = self.netlist.cells[source]
            if self.kind[source] == "tie":
                memo[current] = hash(master[:6])
                stack.pop()
                continue
            inputs = [(p, n) for p, n in pins if p in self.library[master]["inputs"]]
            missing = [n for _, n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            if self.kind[source] == "buffer":
                memo[current] = memo[inputs[0][1]]
            else:
                family = re.sub(r"x\d.*$|xp\d.*$", "", master)
                memo[current] = hash((family, pin, tuple(sorted((p, memo[n]) for p, n in inputs))))
            stack.pop()
        return memo[net]


# PROOF
def cone_text(model, net, prefix, cuts, lines):
    """Write the cone of a net down to its cut points as Verilog assigns."""
    names = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in names:
            stack.pop()
            continue
        key = model.key(current)
        if key is not None:
            names[current] = cuts.setdefault(key, "cut%d" % len(cuts))
            stack.pop()
            continue
        source, pin = model.driver[current]
        master, pins = model.netlist.cells[source]
        if model.kind[source] == "tie":
            names[current] = "1'b1" if master.startswith("TIEHI") else "1'b0"
            stack.pop()
            continue
        inputs = [(p, n) for p, n in pins if p in model.library[master]["inputs"]]
        missing = [n for _, n in inputs if n not in names]
        if missing:
            stack.extend(missing)
            continue
        scope = {p: names[n] for p, n in inputs}
        function = model.library[master]["outputs"][pin]
        expression = re.sub(r"[A-Za-z_]\w*", lambda word: scope[word.group(0)], function)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        names[current] = "%s%d" % (prefix, len(lines))
        lines.append("  wire %s = %s;" % (names[current], expression))
        stack.pop()
    return names[net]


def proven(revision, net, layout, layout_net, folder):
    """A SAT proof that two nets are equal functions of the shared cut points."""
    cuts = {}
    lines = []
    left = cone_text(revision, net, "revision", cuts, lines)
    right = cone_text(layout, layout_net, "layout", cuts, lines)
    ports = ", ".join(["input %s" % name for name in cuts.values()] + ["output differ"])
    with open(os.path.join(folder, "miter.v"), "w") as text:
        text.write("module miter(%s);\n%s\n  assign differ = %s ^ %s;\nendmodule\n" % (
            ports, "\n".join(lines), left, right))
    try:
        result = subprocess.run(["yosys", "-p", "read_verilog miter.v; sat -prove differ 0 -verify -timeout %d miter"
                                 % PROOF_SECONDS], cwd=folder, capture_output=True, text=True,
                                timeout=PROOF_SECONDS + 60)
    except subprocess.TimeoutExpired:
        return False
    except FileNotFoundError:
        sys.exit("no SAT solver: yosys is not on PATH")
    return result.returncode == 0 and "no model found: SUCCESS!" in result.stdout


def cut_value(seed):
    def draw(key):
        digest = hashlib.sha256(("%s %s" % (seed, key)).encode()).digest()
        generator = random.Random(digest)
        # a third of the patterns each with ones at an eighth, a half and
        # seven eighths, so that wide decodes and enables are excited too
        third = PATTERNS // 3
        even = generator.getrandbits(third)
        rare = generator.getrandbits(third) & generator.getrandbits(third) & generator.getrandbits(third)
        width = PATTERNS - 2 * third
        common = generator.getrandbits(width) | generator.getrandbits(width) | generator.getrandbits(width)
        return even | rare << third | common << (2 * third)
    return draw


# SINKS
def sinks(netlist, library, macros):
    """Pins where a function of the cut points is used: state inputs and output ports."""
    found = []
    for name, (master, pins) in netlist.cells.items():
        cell = library[master]
        if master not in macros and not cell["sequential"]:
            continue
        for pin, net in pins:
            if pin_base(pin) in cell["outputs"]:
                continue
            found.append((name, pin, net))
    for port in netlist.outputs:
        found.append(("port", port, port))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--revision", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--layout", required=True, help="final netlist of the base, whose cells the patch may use")
    parser.add_argument("--out", required=True, help="patch file for the layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="1")
    options = parser.parse_args()

    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("SIMPLE", "AO", "OA", "INVBUF", "SEQ"):
            paths += sorted(glob.glob("%s/asap7sc7p5t_%s_%s_SS_nldm_2*.lib*" % (lib_dir, group, vt)))
    macro_lib = os.path.join(lib_dir, "fakeregfile_128x64.lib")
    library = read_liberty(paths + [macro_lib])
    library[ALIAS] = {"outputs": {"Y": "A"}, "inputs": {"A"}, "sequential": False}
    macros = {"fakeregfile_128x64"}

    base_netlist = Netlist(options.base, library)
    revision_netlist = Netlist(options.revision, library)
    base = Model(base_netlist, library, macros)
    revision = Model(revision_netlist, library, macros)
    draw = cut_value(options.seed)

    # STATE ELEMENTS BY NAME
    base_state = {}
    for name in base_netlist.cells:
        if base.kind[name] == "state":
            base_state[register_base(name)] = name
    new_state = [name for name in revision_netlist.cells
                 if revision.kind[name] == "state" and register_base(name) not in base_state]
    revision_bases = {register_base(name) for name in revision_netlist.cells if revision.kind[name] == "state"}
    lost_state = [name for key, name in base_state.items() if key not in revision_bases]
    if lost_state:
        sys.exit("the revision has lost %d state elements, such as %s" % (len(lost_state), lost_state[:3]))

    # CHANGED SINKS
    # A sink changes where the simulated values differ. Clock pins are
    # compared by structure, since a clock is no function of the data.
    base_pins = {}
    for name, pin, net in sinks(base_netlist, library, macros):
        key = "port" if name == "port" else register_base(name)
        base_pins[(key, pin)] = net
    base_memo = {}
    revision_memo = {}
    changed = []
    compared = 0
    for name, pin, net in sinks(revision_netlist, library, macros):
        key = "port" if name == "port" else register_base(name)
        if name in new_state:
            continue
        old = base_pins.get((key, pin))
        if old is None:
            sys.exit("%s/%s has no counterpart in the base" % (name, pin))
        compared += 1
        if pin in CLOCK_PINS:
            if base.structure(old, base_memo) != revision.structure(net, revision_memo):
                sys.exit("the clock of %s/%s differs from the base" % (name, pin))
            continue
        if base.value(old, draw) != revision.value(net, draw):
            changed.append((name, pin, net))
    if any(name == "port" for name, _, _ in changed):
        sys.exit("an output port changes, which the patch does not cover")

    # BASE NETS BY STRUCTURE AND BY VALUE
    # Only nets whose driver is still in the base's layout can serve: the
    # router's repair has resized many gates and replaced a few.
    layout_netlist = Netlist(options.layout, library)
    layout = Model(layout_netlist, library, macros)
    missing = [name for name in base_state.values() if name not in layout_netlist.cells]
    if missing:
        sys.exit("%d state elements of the base are not in its layout, such as %s" % (len(missing), missing[:3]))
    by_structure = {}
    by_value = {}
    for net, (source, pin) in base.driver.items():
        if source != "port" and (base.kind[source] == "buffer" or source not in layout_netlist.cells):
            continue
        found = by_structure.setdefault(base.structure(net, base_memo), [])
        if len(found) < CANDIDATES:
            found.append(net)
        value = base.value(net, draw)
        ones = bin(value).count("1")
        if BALANCE * PATTERNS <= ones <= (1 - BALANCE) * PATTERNS:
            found = by_value.setdefault(value, [])
            if len(found) < CANDIDATES:
                found.append(net)

    # PATCH CONE
    # Each net of a changed sink is traced back until it meets a base net of
    # the same structure, or of the same values, or a cut point. Either kind
    # of match is only a candidate. It is taken when a SAT check proves the
    # revision's cone equal to the cone of that driver in the base's layout,
    # since the repair may keep a gate's name and change its function (an
    # inverter moved across it). Without a proof the revision's own logic is
    # used.
    references = {}
    new_cells = {}
    matches = Counter()
    refused = []
    proof_folder = tempfile.mkdtemp(prefix="eco_proof_")

    def layout_net(old):
        source, pin = base.driver[old]
        if source == "port":
            return pin
        return dict(layout_netlist.cells[source][1]).get(pin)

    def reference(net):
        net = revision.root(net)
        if net in references:
            return references[net]
        key = revision.key(net)
        if key is not None:
            kind, *rest = key.split(" ")
            if kind == "port":
                result = ("port", rest[0])
            elif kind == "state" and rest[0] in base_state:
                result = ("driver", base_state[rest[0]], rest[1])
                matches["cut point"] += 1
            elif kind == "state":
                result = ("new", net)
            else:
                sys.exit("undriven net %s in the cone of a changed sink" % net)
            references[net] = result
            return result
        candidates = [(old, "structure") for old in by_structure.get(revision.structure(net, revision_memo), [])]
        candidates += [(old, "value") for old in by_value.get(revision.value(net, draw), [])]
        for old, kind in candidates:
            target = layout_net(old)
            if target is None or not proven(revision, net, layout, target, proof_folder):
                refused.append((net, kind, old))
                continue
            matches[kind] += 1
            source, pin = base.driver[old]
            result = ("port", pin) if source == "port" else ("driver", source, pin)
            references[net] = result
            return result
        source, pin = revision.driver[net]
        master, pins = revision_netlist.cells[source]
        if revision.kind[source] == "tie":
            result = ("constant", "1" if master.startswith("TIEHI") else "0")
            references[net] = result
            return result
        references[net] = ("new", net)
        new_cells[source] = None
        for input_pin, input_net in pins:
            if input_pin in library[master]["inputs"]:
                reference(input_net)
        return references[net]

    for name, pin, net in changed:
        reference(net)
    for name in new_state:
        for pin, net in revision_netlist.cells[name][1]:
            if pin in library[revision_netlist.cells[name][0]]["inputs"] and pin not in CLOCK_PINS:
                reference(net)

    # PATCH FILE
    # New names keep the unit's prefix, so that the layout settings that
    # match a unit match its new cells too.
    def new_name(name, word):
        prefix, dot, local = name.rpartition(".")
        return "%s%seco_%s%s" % (prefix, dot, word, local.strip("_"))

    def net_word(net):
        result = references[revision.root(net)]
        if result[0] == "new":
            source, pin = revision.driver[result[1]]
            if revision.kind[source] == "state" and source in new_state:
                return "new %s/%s" % (source, pin)
            return "new %s/%s" % (new_name(source, "cell_"), pin)
        return " ".join(result)

    lines = []
    for name in sorted(new_cells):
        master, pins = revision_netlist.cells[name]
        lines.append("cell %s %s" % (new_name(name, "cell_"), master))
        for pin, net in pins:
            if pin in library[master]["inputs"]:
                lines.append("input %s %s %s" % (new_name(name, "cell_"), pin, net_word(net)))
    for name in sorted(new_state):
        master, pins = revision_netlist.cells[name]
        lines.append("flop %s %s" % (name, master))
        for pin, net in pins:
            if pin in library[master]["outputs"]:
                continue
            if pin in CLOCK_PINS:
                clock_key = revision.key(revision.root(net))
                if clock_key is None or not clock_key.startswith(("port ", "state ")):
                    sys.exit("the clock of %s comes from no port or clock gate" % name)
                kind, *rest = clock_key.split(" ")
                source = ("port", rest[0]) if kind == "port" else ("driver", base_state[rest[0]], rest[1])
                lines.append("clock %s %s %s" % (name, pin, " ".join(source)))
            else:
                lines.append("input %s %s %s" % (name, pin, net_word(net)))
    for name, pin, net in sorted(changed):
        lines.append("sink %s %s %s" % (base_state[register_base(name)], pin, net_word(net)))
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    # CHECK
    # The base's layout with the patch applied must give every sink the
    # revision's values.
    patched = {}

    def patched_value(net):
        net = revision.root(net)
        if net in patched:
            return patched[net]
        result = references[net]
        if result[0] == "driver":
            value = layout.value(dict(layout_netlist.cells[result[1]][1])[result[2]], draw)
        elif result[0] == "port":
            value = draw("port " + result[1])
        elif result[0] == "constant":
            value = MASK if result[1] == "1" else 0
        elif revision.kind[revision.driver[net][0]] == "state":
            value = revision.value(net, draw)
        else:
            source, pin = revision.driver[net]
            master, pins = revision_netlist.cells[source]
            scope = {p: patched_value(n) for p, n in pins if p in library[master]["inputs"]}
            value = eval(compile_function(library[master]["outputs"][pin]), {}, scope) & MASK
        patched[net] = value
        return value

    checked = list(changed)
    for name in new_state:
        master, pins = revision_netlist.cells[name]
        checked += [(name, pin, net) for pin, net in pins
                    if pin in library[master]["inputs"] and pin not in CLOCK_PINS]
    wrong = [(name, pin) for name, pin, net in checked if patched_value(net) != revision.value(net, draw)]
    if wrong:
        sys.exit("the patch misses the revision at %s" % wrong[:4])

    shutil.rmtree(proof_folder)
    units = Counter(name.rpartition(".")[0] for name in new_cells)
    masters = Counter(re.sub(r"_ASAP7.*", "", revision_netlist.cells[name][0]) for name in new_cells)
    with open(options.report, "w") as report:
        report.write("patterns %d, seed %s\n" % (PATTERNS, options.seed))
        report.write("base %s: %d cells\n" % (options.base, len(base_netlist.cells)))
        report.write("revision %s: %d cells\n" % (options.revision, len(revision_netlist.cells)))
        report.write("sinks compared %d, changed %d\n" % (compared, len(changed)))
        for name, pin, net in sorted(changed):
            report.write("  changed %s/%s\n" % (name, pin))
        report.write("new state elements %d\n" % len(new_state))
        for name in sorted(new_state):
            report.write("  new %s (%s)\n" % (name, revision_netlist.cells[name][0]))
        report.write("new cells %d\n" % len(new_cells))
        for unit, count in sorted(units.items()):
            report.write("  unit %s: %d\n" % (unit or "(top)", count))
        for master, count in sorted(masters.items()):
            report.write("  master %s: %d\n" % (master, count))
        report.write("cone cut at base nets: %s\n" % ", ".join("%d by %s" % (count, kind) for kind, count in sorted(matches.items())))
        report.write("matches refused without a proof in the layout: %d\n" % len(refused))
        for net, kind, old in refused:
            report.write("  refused %s (%s) for %s at %s\n" % (old, kind, net, " ".join(base.driver[old])))
    print("ECO PATCH: %d sinks changed, %d new state elements, %d new cells" % (
        len(changed), len(new_state), len(new_cells)))


if __name__ == "__main__":
    main()
