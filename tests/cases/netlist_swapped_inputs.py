#!/usr/bin/env python3
"""Bad input for the equivalence jobs: a netlist with the data inputs of two registers swapped."""
import argparse
import re
import sys


def data_input(text, name):
    instance = re.compile(r"^\s*\S+\s+\\?%s\s*\((.*?)\);" % re.escape(name), re.S | re.M)
    found = instance.search(text)
    if not found:
        sys.exit(f"no register {name} in the netlist")
    pin = re.search(r"\.D\(\s*(.*?)\s*\)", found.group(1), re.S)
    if not pin:
        sys.exit(f"register {name} has no D")
    return found.start(1) + pin.start(1), found.start(1) + pin.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--registers", nargs=2, required=True)
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = source.read()
    first, second = sorted(data_input(text, name) for name in options.registers)
    first_net = text[first[0]:first[1]]
    second_net = text[second[0]:second[1]]
    if first_net == second_net:
        sys.exit("both registers take the same net")
    text = text[:first[0]] + second_net + text[first[1]:second[0]] + first_net + text[second[1]:]
    with open(options.out, "w") as copy:
        copy.write(text)
    print(f"swapped {first_net} and {second_net}")


if __name__ == "__main__":
    main()
